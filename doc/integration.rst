=========================
iqcal: integration notes
=========================

1. Block
========

``iqcal`` is hardened as one macro on IHP SG13G2 and placed between the
modem to the south and the analog transmit front end to the north. It is
delivered with its GDS, LEF, Liberty views, netlist, SPEF and the
constraints below. The constraints are kept by mode in ``constraints/``:
``iqcal_func.sdc`` and ``iqcal_shift.sdc`` each source ``iqcal_common.sdc``,
which holds the environment that both modes share.

2. Clocks and modes
===================

The clocks of each mode are listed below. In the functional mode the two
clocks are unrelated. In the shift mode the tester drives both clock ports
from one clock, so the two clocks keep their names and are timed together.

=========== ========== ============ ================== =================
Mode        Clock      Period (ns)  Setup uncertainty  Hold uncertainty
=========== ========== ============ ================== =================
func        clk_sample 8.138        0.25 ns            0.05 ns
func        clk_ctrl   25.0         0.80 ns            0.05 ns
shift       clk_sample 40.0         0.80 ns            0.05 ns
shift       clk_ctrl   40.0         0.80 ns            0.05 ns
=========== ========== ============ ================== =================

``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in
``shift`` by case analysis. In ``func`` this also holds the test enable of
the three clock gates low, so each gate follows its functional enable and
its enable is timed by the gate's own setup check. In ``shift`` the gates
are open and the resets reach the registers straight from the pins.

Every mode carries derates of 5% on cell and net delays, early and late,
and a fanout limit of 8, which is the kit's own.

3. Port budgets
===============

Port budgets are given in the functional mode and count from the mean clock
arrival at the port registers, through the ``at_mean_arrival`` helper of
sign-off. Before the clock tree is built the budgets count from the clock
edge. The budgets of each interface are listed below.

==================== ========================================================= =========== ========= ==========
Interface            Ports                                                     Clock       Input     Output
==================== ========================================================= =========== ========= ==========
Upconverter          ``tx_in_i``, ``tx_in_q``                                  clk_sample  3.3 ns
DAC interface        ``tx_out_i``, ``tx_out_q``                                clk_sample            3.7 ns
Detector ADC         ``det_data``                                              clk_sample  4.1 ns
Register port        ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,  clk_ctrl    11.0 ns   11.0 ns
                     ``reg_ack``, ``reg_rdata``
SRAM BIST            ``bist_*``                                                clk_sample  4.1 ns    4.1 ns
Scan                 ``scan_in``, ``scan_out``                                 clk_sample  4.1 ns    4.1 ns
==================== ========================================================= =========== ========= ==========

The minimum input and output delays are 0 ns, so every port keeps its hold
check. The scan pins are timed in the functional mode like the other
south-edge pins. Scan chains must therefore begin and end on ``clk_sample``
registers.

In the shift mode every pin, resets included, is timed against the tester
clock with 10 ns of input and output delay, a quarter of the 40 ns period.

4. Drivers and loads
====================

Every port is driven from a cell and loaded as its neighbour would drive
and load it. A neighbour drives each signal from a ``sg13g2_buf_4`` over
about 300 um of wire, and the chip clock tree ends in a ``sg13g2_buf_8``.
The wire capacitance is the kit flow's signal wire value of 0.173 fF/um,
which gives 52 fF for 300 um. The values set are listed below.

=================== ================ ========================================
Ports               Driver           Load
=================== ================ ========================================
Clock inputs        ``sg13g2_buf_8`` 52 fF of wire
Other inputs        ``sg13g2_buf_4`` 52 fF of wire
Outputs                              55 fF: 52 fF of wire, 3.5 fF of a
                                     ``sg13g2_buf_4`` input
=================== ================ ========================================

Both drivers stay within the drive strength of 8 that sign-off allows at
a port. A ``sg13g2_buf_4`` may load up to 1.2 pF at the slow corner, so the
wire is well inside its range. The timing views of the block are written
from a copy of the constraints without the ``set_driving_cell`` lines, to
avoid counting the clock port's driver into every arc of the views.

5. Exceptions
=============

Every exception of the functional mode is listed below with its reason. The
shift mode has none besides its case analysis. No clock groups and no false
path of both setup and hold are used, so every crossing keeps a bound.

================================================= ================================= ================================================
Paths                                             Exception                         Reason
================================================= ================================= ================================================
``u_regport/port_req``, ``port_write``,           max delay 8.138 ns without clock  request level into the two-flop synchronizer of
``port_addr``, ``port_wdata`` to ``clk_sample``   latency, no hold check            the register file, and the data that it
                                                                                    qualifies, held while the request is in flight
``u_regs/port_ack``, ``port_rdata`` to            max delay 8.138 ns without clock  acknowledge level into the two-flop
``clk_ctrl``                                      latency, no hold check            synchronizer of the front end, and the read
                                                                                    data, held until the request falls
``rst_sample_n``, ``rst_ctrl_n``                  max delay 8.138 ns, no hold check asserted asynchronously and released through
                                                                                    reset synchronizers on each clock
through the lockup latches ``scan_lockup_*``      max delay 8.138 ns without clock  shift data between the clocks, which reaches
                                                  latency, no hold check            only scan inputs that ``scan_en`` deselects
================================================= ================================= ================================================

The lockup latches exist once the chains are stitched, so the last row
applies only to a layout with scan. One period of ``clk_sample`` bounds
each crossing. A qualified word then
settles within one sample clock of its request or acknowledge, which takes
at least two clocks of the receiving side to pass its synchronizer. The
same bound on the reset wires lets every synchronizer of one reset see its
release within one clock. The crossings are also listed for sign-off in
``signoff/iqcal.toml`` with the schemes synchroniser, qualified and reset.

6. Netlist names
================

The netlist is flat. Every cell name begins with the path of its unit
(``u_comp/``, ``u_regs/u_req_sync/``), and the constraints and the layout
scripts find cells by these names. The SRAMs are
``u_sram_meas/u_macro``, ``u_sram_norm/u_macro`` and
``u_sram_cap0a/u_macro`` to ``u_sram_cap1b/u_macro``.

7. Hand-off views
=================

The views that the block hands to chip integration are listed below.

=========== =================================================================
View        Content
=========== =================================================================
GDS         the routed block with the six SRAMs merged
LEF         the abstract, with the supply pins on the TopMetal1 straps
Liberty     one view for each of the slow, typical and fast corners, each
            written in a session of its own
Netlist     the final netlist, with the scan chains stitched
SPEF        the parasitics of the final layout at each corner
SDC         ``iqcal_func.sdc``, ``iqcal_shift.sdc`` and ``iqcal_common.sdc``
=========== =================================================================
