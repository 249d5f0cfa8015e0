=========================
iqcal: integration notes
=========================

1. Block
========

``iqcal`` is the frequency-dependent IQ imbalance calibrator, hardened as
one macro on IHP SG13G2. It stands between the modem to the south and the
analog transmit front end to the north, with the digital upconverter to
the west and the DAC interface and the detector ADC to the east. Its
function, clocking and floorplan are given in the specification, and its
ports and registers in the interface document. These notes say what the
chip must do to place, supply, clock and test the block, and what each
hand-off view holds.

Figures that depend on the layout name the run that gave them. Runs are
listed in the layout run records. Figures marked *views reading* in
sections 2 to 8 come from ``make check-views`` in the release run of
release 1.0, ``make signoff`` from a clean checkout of commit f245208 (run
record *Release 1.0 run*). Section 9 gives what release 1.1 changes for
the chip, section 10 what release 1.2 changes, section 11 what release
1.3 changes and section 12 what release 1.4 changes, each with the figures
of its own release run.

2. Placement
============

2.1 Outline and orientation
---------------------------

The outline and its derivation are given in the specification, section 12
(Floorplan). The block must be placed in orientation R0 (N). Any other
orientation moves the signal pins off the edges that face their
neighbours, or onto the north edge, which faces the analog front end and
must carry no signal pin. The LEF origin is the lower left corner of the
outline.

The outline as read from the views is listed below.

================ ================================================== ===============
Item             Value                                              Source
================ ================================================== ===============
LEF size         2,949.60 x 608.58 um                               views reading
GDS extent       0, 0 to 2,949.60, 608.58 um, top cell ``iqcal``     views reading
SRAMs in GDS     2 of 256x32 and 4 of 512x32, each with its layout  views reading
================ ================================================== ===============

2.2 Keep-out and halo
---------------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes around the block on those layers. No shape of the block is on
TopMetal2, and the LEF has no TopMetal2 obstruction (section 3.2). The
core stands 10.08 um inside the west and east edges and 11.34 um inside
the south and north edges, and no cell of the block stands in that
margin, so the block needs no placement halo for its own sake. Any halo is set by the chip's own channel and pin-access rules.

2.3 Pins
--------

Pin placement is governed by the specification, section 12 (Floorplan),
and the pins themselves by the interface document, section 1 (Ports).
The pins as read from the LEF are listed below. Positions are the pin
centres in um from the block origin.

=========== ===== ========== ================================================
Edge        Pins  Layer      Content
=========== ===== ========== ================================================
West        24    Metal3     ``tx_in_i[0]`` to ``tx_in_i[11]``, then
                             ``tx_in_q[0]`` to ``tx_in_q[11]``, south to
                             north, y = 23.52 to 585.06
East        36    Metal3     ``tx_out_i``, ``tx_out_q``, then ``det_data``,
                             each in bit order south to north, y = 21.42 to
                             380.94, below the SRAM row
South       209   Metal2     register port x = 1,071.84 to 1,444.80, clocks
                             and resets x = 1,467.36 to 1,482.24,
                             ``scan_en`` and ``scan_mode`` x = 1,487.52 and
                             1,492.32, BIST x = 1,505.28 to 2,064.48, scan
                             chain pins at the chain ends (section 6.3)
North       0
=========== ===== ========== ================================================

Every LEF pin is in each Liberty model with the same direction, and no
model has a pin that the LEF lacks (views reading).

3. Supply
=========

3.1 TopMetal1 straps
--------------------

The power grid is described in the specification, section 14 (Power
grid). The block's supply pins are its TopMetal1 straps, which run over
the full height of the outline and reach the south edge, where the chip
must feed them. The straps as read from the LEF are listed below.

====== ======= ============ ============ ========================
Net    Straps  Width (um)   Pitch (um)   First strap centre (um)
====== ======= ============ ============ ========================
VDD    38      4.00         75.60        x = 66.78
VSS    39      4.00         75.60        x = 28.98
====== ======= ============ ============ ========================

VDD and VSS straps alternate 37.8 um apart. Every strap must be fed at its
south end, at y = 0, on TopMetal1. The straps also reach the north edge,
but the block was not analysed with a feed there. The TopMetal1
obstruction covers the straps, so the chip joins them at the south edge
and not from above.

With every strap fed at its south end, the static drop in the release
run of commit f245208 (run record *Release 1.0 run*) was 0.14% on VDD
and 0.14% on VSS, against
the block's limit of 2% per rail. The chip's own drop up to the south
edge adds to it, so the chip must keep its share within what its own
budget leaves above these figures.

3.2 TopMetal2
-------------

TopMetal2 over the block belongs to the chip's supply to the analog front
end. The block draws nothing on it, which the project's TopMetal2 check
measures on the GDS. The chip's TopMetal2 lines there must keep the kit's
rule TM2.bR: where a line is wider than 5 um and runs beside another for
more than 50 um, the two must be at least 5 um apart, in straps and rings
too. The block cannot check this rule for the chip.

3.3 Metal fill
--------------

The block carries no metal or active fill, and the kit's density rules
were not run on it. Fill and the density check are left to the chip.

4. Clocks and resets
====================

4.1 Clocks
----------

Clocking is governed by the specification, section 9 (Clocks and
resets) and section 13 (Clocking and timing budgets). The clocks of each
mode are listed below.

=========== ========== ============ ================== =================
Mode        Clock      Period (ns)  Setup uncertainty  Hold uncertainty
=========== ========== ============ ================== =================
func        clk_sample 8.138        0.25 ns            0.05 ns
func        clk_ctrl   25.0         0.80 ns            0.05 ns
shift       clk_sample 40.0         0.80 ns            0.05 ns
shift       clk_ctrl   40.0         0.80 ns            0.05 ns
=========== ========== ============ ================== =================

In the functional mode the two clocks are asynchronous. In the shift mode
the tester drives both clock ports from one clock.

The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree must clock the neighbours' registers at
that arrival. The mean arrivals at each corner are listed below (views
reading). The control clock's tree is delayed at its root to meet the
sample clock's mean arrival.

=========== ====================== ====================== ======================
Clock       Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ====================== ====================== ======================
clk_sample  2.237 ns               1.396 ns               0.931 ns
clk_ctrl    2.170 ns               1.351 ns               0.911 ns
=========== ====================== ====================== ======================

The Liberty models give the spread of the trees as their clock tree
paths. At the slow corner ``clk_sample`` reaches its sinks from 1.59 to
2.36 ns, the early end being the SRAM clocks, which are advanced by about
0.6 ns on purpose, and ``clk_ctrl`` from 2.16 to 2.18 ns.

4.2 Resets
----------

``rst_sample_n`` and ``rst_ctrl_n`` are asynchronous, active low and
released through the block's own synchronizers. Each must be held low for
at least 100 ns with both clocks running, as the specification, section 9
(Clocks and resets), derives. A reset of one domain alone is allowed, and
its effect is given in the same section.

4.3 Detector capture alignment
------------------------------

The compensator's latency is fixed at 8 sample clocks from pin to pin,
as given in the specification, section 3.3 (Pipeline and latency).
The capture of the detector samples is aligned to the transmitted stream
by ``CAP_DELAY``, which must be programmed to the loop latency (the 8
clocks plus the external path through the DAC, front end and detector)
plus 2,048, as given in section 6 (Capture). The chip must therefore keep
the external path from ``tx_out_i`` and ``tx_out_q`` to ``det_data`` fixed
in whole sample clocks and known to the software, and any register that
it adds on ``tx_in_*``, ``tx_out_*`` or ``det_data`` must be counted into
``CAP_DELAY``.

5. Register port and BIST
=========================

The register port is a four-phase handshake on ``clk_ctrl``, specified
with its register map and colliding requests in the interface document,
section 2 (Register port). The chip's master must keep to that handshake, and a request may
be raised at any time after reset, since the front end holds it until the
sample domain is ready.

The SRAM BIST port runs on ``clk_sample`` and is specified in the
interface document, section 3 (SRAM BIST). The chip's BIST controller
must keep the idle clocks around each change of ``bist_en`` and the read
latency that this section gives.

6. Test
=======

6.1 Chains
----------

The scan structure is given in the specification, section 15 (Test).
The chains as stitched in the layout of the release run are listed
below, with their lengths from that layout's placement log and their pins
from the views reading. Six lockup
latches (``scan_lockup_*``, ``sg13g2_dllrq_1``) stand where a chain passes
between the sample and control clock trees.

====== ======= ==================== ========================================
Chain  Flops   Span of flops (x um) ``scan_in`` and ``scan_out`` pins (x um)
====== ======= ==================== ========================================
0      458     21.36 to 483.27      21.60, 483.36
1      458     483.75 to 829.31     500.64, 810.72
2      458     829.65 to 1,065.17   865.44, 1,040.16
3      459     1,065.21 to 1,329.36 1,082.88, 1,327.20
4      458     1,332.24 to 1,618.14 1,341.12, 1,599.84
5      458     1,618.39 to 1,907.57 1,632.48, 1,896.48
6      458     1,907.84 to 2,190.16 1,938.24, 2,184.96
7      459     2,190.36 to 2,931.12 2,224.32, 2,928.48
====== ======= ==================== ========================================

The 3,666 flops shift through every chain in the project's gate-level
shift simulation (release run of commit f245208).

6.2 Shift mode
--------------

In the shift mode ``scan_en`` and ``scan_mode`` are both 1, both clock
ports carry the 25 MHz tester clock, the clock gates are open and the
resets reach the registers straight from their pins. Every pin, resets
included, is timed against the tester clock with 10 ns of input and
output delay, a quarter of the period. In the functional mode the scan
pins are timed like the other south-edge pins, with 4.1 ns, and the
chains begin and end on ``clk_sample`` registers.

The Liberty models are written in the functional mode, where
``scan_en`` and ``scan_mode`` are held at 0, so they carry no arcs on
those two pins. The shift mode must therefore be timed flat, with the
netlist, the SPEF and ``iqcal_shift.sdc``.

7. Constraints
==============

7.1 Port budgets
----------------

Port budgets are given in the functional mode and count from the mean
clock arrival at the port registers (section 4.1). The minimum input and
output delays are 0 ns, so every port keeps its hold check. The budgets
of each interface are listed below.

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

7.2 Drivers and loads
---------------------

Every port is driven and loaded as its neighbour would drive and load it.
A neighbour drives each signal from a ``sg13g2_buf_4`` over about 300 um of
wire, and the chip clock tree ends in a ``sg13g2_buf_8``. The wire
capacitance is the kit flow's signal wire value of 0.173 fF/um, which
gives 52 fF for 300 um. The values set are listed below.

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
wire is well inside its range. The hand-off views are written from a copy
of the constraints without the ``set_driving_cell`` lines, to avoid
counting the clock port's driver into every arc of the timing models.

7.3 Exceptions
--------------

Every exception of the functional mode is listed below with its reason.
The shift mode has none besides its case analysis. No clock groups and no
false path of both setup and hold are used, so every crossing keeps a
bound.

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

One period of ``clk_sample`` bounds each crossing. A qualified word then
settles within one sample clock of its request or acknowledge, which takes
at least two clocks of the receiving side to pass its synchronizer. The
same bound on the reset wires lets every synchronizer of one reset see its
release within one clock. All these paths lie inside the block, so the
timing models hold none of them.

7.4 Netlist names
-----------------

The netlist is flat. Every cell name begins with the path of its unit
(``u_comp/``, ``u_regs/u_req_sync/``), and the constraints name cells by
these paths. The SRAMs are ``u_sram_meas/u_macro``,
``u_sram_norm/u_macro`` and ``u_sram_cap0a/u_macro`` to
``u_sram_cap1b/u_macro``.

8. Hand-off views
=================

8.1 Content
-----------

``make views`` writes every view from the one routed database into
``build/pnr/views/``. Each timing model is written in a router session
with only its own corner loaded, because with several corners loaded the
fast model takes the slow corner's clock-to-output. The SDC of both modes
is written in one session with all three corners and their parasitics
loaded, so that the register that the port budgets refer to lies nearest
the mean clock arrival at every corner. The views and the estimates that
they rest on are listed below.

====================================== ================================================ ==================================================
File                                   Content                                          Rests on
====================================== ================================================ ==================================================
``iqcal.gds``                          routed block, cells and the six SRAMs merged     DRC and LVS of sign-off with the SRAMs as the
                                                                                        kit's black boxes, density rules not run
``iqcal.lef``                          abstract, supply pins on the TopMetal1 straps,
                                       Metal1 to TopMetal1 obstructed
``iqcal_slow.lib``, ``_typ``,          timing model of each corner, functional mode,    the SPEF of its corner
``_fast``                              no derate inside its arcs
``iqcal.v``, ``iqcal.pg.v``            final netlist, scan stitched, without and with   LVS against the SRAMs as black boxes
                                       supply pins, no fill cells
``iqcal_slow.spef``, ``_typ``,         parasitics of the final layout                   the kit's one RC rule set: nominal at typical,
``_fast``                                                                               capacitance x 1.12 at slow and x 0.88 at fast,
                                                                                        resistance unchanged, as sign-off scales it
``iqcal_func.sdc``,                    constraints of each mode, flat, with the         no driving cells (section 7.2)
``iqcal_shift.sdc``                    reference registers of the budgets named
====================================== ================================================ ==================================================

``constraints/`` in the same folder holds the copies of the block's own
constraints that the views were written from. They source the SDC procedures of
the sign-off command, which the written SDC files do not need.

8.2 Reading the views
---------------------

``make check-views`` reads the views as the chip's tools would and fails
on any fault. ``make test-views-check`` shows that it fails on views with
a wrong outline, a pin on the north edge, a supply shape and an
obstruction on TopMetal2, the slow model in place of the fast one and a
missing shift SDC, and on a report without a clock's arrival. It reads:

* the LEF with the technology LEF in a fresh router session, against the
  outline, the pin edges and bit order and the grid's straps;
* each corner's model in a top with one instance of the block, propagated
  clocks reaching the block at 0 ns and the neighbours' registers clocked
  at the block's mean arrival, against the budgets of section 7.1;
* each mode's written SDC on the final netlist with the three corners'
  SPEF, against the constraints that it was written from;
* the GDS in KLayout, against the LEF's outline.

Timed with ideal clocks, the model's clock tree path is taken off the
clock pin (2.36 ns late and 1.59 ns early at the slow corner), which does
not match budgets that count from the mean arrival. The models must
therefore be timed with propagated clocks.

The models carry no derate inside their arcs. The check puts the block's
5% derates on them at the top, which the delay arcs take and the setup
and hold arcs of the inputs do not. The worst slack of each interface in
the models is listed below, in ns, setup at the slow corner and hold at
the slow and fast corners, beside the same ports timed flat with the
written SDC (views reading).

=============== ============ =========== =========== ====================
Interface       Setup, slow  Hold, slow  Hold, fast  Flat: setup, hold
                                                     slow, hold fast
=============== ============ =========== =========== ====================
``tx_in_*``     3.718        0.314       0.108       3.582, 0.230, 0.074
``tx_out_*``    3.202        0.585       0.199       3.185, 0.475, 0.155
``det_data``    2.810        0.357       0.122       2.678, 0.276, 0.087
register in     10.698       0.336       0.105       10.596, 0.227, 0.059
register out    12.151       0.492       0.168       12.246, 0.544, 0.193
BIST in         2.699        0.312       0.098       2.568, 0.231, 0.064
``bist_rdata``  2.122        0.841       0.278       2.102, 0.731, 0.235
``scan_in``     2.686        0.321       0.098       2.551, 0.235, 0.062
``scan_out``    2.619        0.505       0.179       2.582, 0.378, 0.135
=============== ============ =========== =========== ====================

At the inputs the models read up to 0.14 ns more setup slack and up to
0.11 ns more hold slack than flat timing, because their check arcs hold
the block's internal paths without the derate. The chip must therefore
either time the block flat with the netlist, SPEF and SDC, or keep that
difference as margin on the input ports.

The clock-to-output of every output interface falls from the slow to the
typical to the fast model (``tx_out_*`` 3.223, 2.000 and 1.322 ns), so each
model holds its own corner.

Each written SDC times the final netlist exactly as the constraints that
it was written from, at every corner, with no unconstrained endpoint. Its
reference registers lie within 2 ps of the mean arrival at each corner.
Timed flat with the hand-off SPEF and the written SDC, the block reads
the figures below (views reading), against those of sign-off in the
same run, which keeps the neighbours' driving cells.

============================= =============== ==================
Figure (ns)                   Views reading   Sign-off run
============================= =============== ==================
func setup, slow              +1.104          +1.104
func hold, fast               +0.059          +0.063
shift setup, slow             +18.093         +18.118
shift hold, fast              -0.005          +0.036
============================= =============== ==================

The shift mode's hold at the fast corner is on the reset pins, which the
tester drives with 0 ns of minimum input delay. The 41 ps between the two
readings come from the ideal input edge without the ``sg13g2_buf_4``
driver of sign-off, since both read the same SPEF of each corner. The chip's own drivers
and the tester's timing replace this environment, so the chip must time
the reset pins in the shift mode with its real drivers.

9. Release 1.1
==============

9.1 Registers
-------------

Release 1.1 adds the sticky saturation flag SAT in STATUS[3] and its
clear SAT_CLEAR in CTRL[4] (write 1, read 0). SAT is set in the clock
after the compensator writes a Q result that its saturation limited, at
either limit, and holds until SAT_CLEAR is written. A clip in the clock
of the clear leaves it set, and only the sample reset clears it. The
release 1.1 text of the interface document, section 2.2, gives the rule
in full. In release 1.0 both bits read 0 and CTRL[4] has no effect, so
software that leaves CTRL[4] at 0 runs unchanged on both. Every other
register, port and the compensator's outputs and latency are unchanged.

9.2 Views
---------

Release 1.1 is an ECO on the routed layout of release 1.0, so the chip's
floorplan, supply and clock connections stand as they are. In the release
run of release 1.1 (``make signoff`` from a clean checkout of commit
7ce10c8), the sign-off frozen check found no change of ports, pin shapes,
pin order or outline and no start cell moved. The LEF of release 1.1
equals that of release 1.0 line for line but for the antenna areas of
``rst_ctrl_n``, whose wire a hold buffer of the ECO changed
(``make check-eco-lef`` at commit 7ce10c8). Its antenna ratio on Metal3
falls from 18.5 to 7.1. The chip must take the new GDS, netlist, SPEF,
timing models and SDC, which ``make release-1.1`` writes into
``build/releases/1.1/src/build/eco/pnr/views/``.

The same run read the release 1.1 views as section 8.2 describes. Each
model's interface slacks lie within 1 ps of the table in section 8.2.
The flat figures with the written SDC are listed below, against those of
sign-off in the same run.

============================= =============== ==================
Figure (ns)                   Views reading   Sign-off run
============================= =============== ==================
func setup, slow              +1.056          +1.056
func hold, fast               +0.059          +0.063
shift setup, slow             +18.094          +18.120
shift hold, fast              +0.031          +0.072
============================= =============== ==================

The shift mode's hold on the reset pins now meets without the
neighbours' drivers too. The ECO's timing repair times the shift mode
with the hand-off SDC, which has no driving cell, and inserted one buffer
on the control reset's path, so the views time clean as handed off. The
functional setup slack falls from +1.104 to +1.056 ns, to the path into
the new clip register.


10. Release 1.2
===============

10.1 Function and power
-----------------------

Release 1.2 gates the clocks of the registers that hold while the block
streams (specification, section 16). Ports, registers, function, latency
and the behaviour of every port in the functional mode are those of
release 1.1, so software and the chip's logic run unchanged. The power
figures of the release run, ``make signoff`` from a clean checkout of
commit 8e0eea6 (run record *Release 1.2 run*), on the
testbench's workload at the typical corner, are listed below.

===================== =========== ===========
Figure                Release 1.1 Release 1.2
===================== =========== ===========
Power                 19.10 mW    9.69 mW
Clock power           4.62 mW     2.17 mW
===================== =========== ===========

In the shift mode every clock gate passes the clock, so every register
shifts as before. The chains keep their pins and their lengths of 458
and 459 flops, but the flops are placed anew, so the chip's test
patterns must be generated from the release 1.2 netlist. After functional
operation the chains hold other values than in release 1.1, because some
gated registers keep older values while their clock is stopped.

10.2 Pins, outline and abstract
-------------------------------

Release 1.2 is placed and routed anew from its RTL, within the outline,
pins and floorplan of release 1.1. In the release run the sign-off frozen
check against release 1.1's final DEF found no change of ports, pin
shapes, pin order or outline. The LEF equals release 1.1's line for
line but for the antenna areas of 117 pins, which follow the new
wiring behind them (``make check-lef``). The chip's floorplan, supply and
pin connections therefore stand as they are. The chip must take the new
GDS, LEF, netlist, SPEF, timing models and SDC, which ``make views``
writes into ``build/pnr/views/``.

10.3 Clocks and timing
----------------------

The clock tree is new. Each gate roots a subtree of its own, and the SRAM
clocks are advanced by about 1.0 ns, where release 1.1 had 0.6 ns. The
mean clock arrivals, from which the port budgets count and at which the
chip must clock the neighbours' registers, are listed below (views
reading of the release run).

=========== ====================== ====================== ======================
Clock       Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ====================== ====================== ======================
clk_sample  2.147 ns               1.339 ns               0.884 ns
clk_ctrl    2.097 ns               1.301 ns               0.871 ns
=========== ====================== ====================== ======================

The same run's flat figures with the written SDC are listed below,
against those of sign-off.

============================= =============== ==================
Figure (ns)                   Views reading   Sign-off run
============================= =============== ==================
func setup, slow              +1.530          +1.530
func hold, fast               +0.065          +0.092
shift setup, slow             +18.113         +18.159
shift hold, fast              +0.008          +0.065
============================= =============== ==================

The shift mode's hold at the fast corner is on the reset pins, as in
release 1.1. The ECO stage repairs it with the hand-off SDC, which has no
driving cells, so the views time clean as handed off. The interface
slacks of each model change with the new clock tree, and ``make
check-views`` holds every one of them to the budgets of section 7.1.

11. Release 1.3
===============

11.1 Products
-------------

Release 1.3 is the 153.6 MHz speed grade of release 1.2, closed at
6.510 ns on ``clk_sample``. Its figures come from the release run,
``make signoff`` from a clean checkout of commit e451a84 (run record
*Release 1.3 run*). The releases serve the products below.

=========== ===================== ================ =========================
Release     Product               clk_sample       Build
=========== ===================== ================ =========================
1.2         122.88 MHz            8.138 ns         ``make release-1.2``
1.3         153.6 MHz             6.510 ns         the tree, ``make views``
=========== ===================== ================ =========================

Every port budget of section 7.1 is given in ns and is the same in both
releases, so release 1.3 also meets every 122.88 MHz constraint. Timed at
8.138 ns, its layout has +1.738 ns of setup slack at the slow corner and
the same hold slack (``make check-grade-8138``, run record *Release 1.3
run*). A chip at 122.88 MHz may therefore take either release. Release
1.2 draws less power there, 9.69 mW against an estimate of 10.1 mW for
release 1.3, its 153.6 MHz figure scaled by frequency.

11.2 Function, power and calibration time
-----------------------------------------

The RTL is that of release 1.2. Ports, registers, function, the latency of
8 clocks and the behaviour of every port in every clock are unchanged, so
software and the chip's logic run as before. Times that software counts
in sample clocks stay the same number of clocks and so become 20%
shorter. The calibration length in clocks is now stated in the interface
document, section 2.4, and is that of release 1.2. Power on the
testbench's workload at the typical corner is 12.66 mW at 153.6 MHz,
with 2.99 mW of clock power, against a goal of 13.3 mW. The chain lengths
and scan pins are those of release 1.2, but the flops are placed anew, so
test patterns must be generated from the release 1.3 netlist.

11.3 Pins, outline and abstract
-------------------------------

Release 1.3 is synthesized, placed and routed anew within release 1.2's
outline, pins and floorplan. The sign-off frozen check against release
1.2's final DEF found no change of ports, pin shapes, pin order or
outline, and the LEF equals release 1.2's line for line but for the
antenna areas of 135 pins (``make check-lef``). The chip's floorplan,
supply and pin connections stand as they are, and it takes the new GDS,
LEF, netlist, SPEF, timing models and SDC from ``make views``.

11.4 Clocks and timing
----------------------

The functional SDC sets the sample period once, and every crossing,
lockup and reset bound is that period. The SRAM clocks are advanced by
1.2 ns, where release 1.2 had 1.0 ns. The mean clock arrivals, from which
the port budgets count and at which the chip must clock the neighbours'
registers, are listed below (views reading of the release run).

=========== ====================== ====================== ======================
Clock       Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ====================== ====================== ======================
clk_sample  2.100 ns               1.315 ns               0.880 ns
clk_ctrl    2.137 ns               1.326 ns               0.889 ns
=========== ====================== ====================== ======================

The same run's flat figures with the written SDC are listed below,
against those of sign-off.

============================= =============== ==================
Figure (ns)                   Views reading   Sign-off run
============================= =============== ==================
func setup, slow              +0.110          +0.110
func hold, fast               +0.050          +0.083
shift setup, slow             +18.011         +18.056
shift hold, fast              +0.012          +0.053
============================= =============== ==================

The interface slacks of the models are smaller than in release 1.2, since
the budgets are unchanged and the period is shorter. ``make check-views``
holds each of them to the budgets of section 7.1 at 6.510 ns. The tightest
is the BIST read data output, with +0.79 ns of setup at the slow corner in
the model.

12. Release 1.4
===============

12.1 Products
-------------

Release 1.4 is release 1.3 with spare cells in the base layers, so that a
later functional fix can be made in the metal and via layers alone. Its
figures come from the release run, ``make signoff`` from a clean
checkout of commit b99043a (run record *Release 1.4 run*). Release 1.4
replaces release 1.3 for 153.6 MHz. The releases serve the products below.

=========== ===================== ================ =========================
Release     Product               clk_sample       Build
=========== ===================== ================ =========================
1.2         122.88 MHz            8.138 ns         ``make release-1.2``
1.3         153.6 MHz, replaced   6.510 ns         ``make release-1.3``
1.4         153.6 MHz             6.510 ns         the tree, ``make views``
=========== ===================== ================ =========================

Like release 1.3, release 1.4 meets every 122.88 MHz constraint. Timed at
8.138 ns, its layout has +1.823 ns of setup slack at the slow corner and
the same hold slack (``make check-grade-8138``). A chip at 122.88 MHz
that may later need a metal-only fix should take release 1.4.

12.2 Spare cells
----------------

The block holds 69 clusters of spare cells, 1,002 cells in all, in three
staggered rows in each of the west region and the strips under each size
of SRAM (specification, section 18). Every functional register is within
150 um of a spare of each logic kind, and every register of the register
file, the register port and the solver's sequencer within 300 um of a
spare flop on its own clock. The mix of a cluster is listed below.

=============== ========================================= ===================
Kind            Cell                                      Per cluster
=============== ========================================= ===================
``inv``         ``sg13g2_inv_2``                          2
``nand2``       ``sg13g2_nand2_1``                        2
``nor2``        ``sg13g2_nor2_1``                         2
``xor2``        ``sg13g2_xor2_1``                         1
``mux2``        ``sg13g2_mux2_1``                         1
``a21oi``       ``sg13g2_a21oi_1``                        1
``o21ai``       ``sg13g2_o21ai_1``                        1
``buf``         ``sg13g2_buf_4``                          1
``dff``         ``sg13g2_sdfrbp_1``                       2, control clusters
``tie``         ``sg13g2_tielo``                          3, or 4 with flops
=============== ========================================= ===================

Cells are named ``spare_<cluster>_<kind>_<n>``, with the cluster number in
two digits, and the tie nets ``spare_<cluster>_low_<n>``. Every input is
tied low by a tie cell of the same cluster, every output is open, and
every spare is fixed. ``make views`` writes the list of spare cells with
kind, cell, cluster, place, orientation and clock (``iqcal_spares.csv``),
and ``make check-views`` reads it against the netlist and the settings.

The 24 spare flops stand in 12 control clusters. Their D, scan input,
scan enable and reset are tied low, so each holds 0, and none is on a
scan chain. Each is clocked on the tree of the unit that it stands in, as
listed below, so that a spare flop put to use is timed at once and needs
no new clock wire.

======== ==================== ======================================= =======
Cluster  Place (um)           Clock                                   Flops
======== ==================== ======================================= =======
16       880.32, 60.48        ``clk_sample`` behind ``u_solver_cg``    2
18       1,180.32, 60.48      ``clk_ctrl``                             2
21       655.20, 241.92       ``clk_sample`` behind ``u_regs/u_cg``    2
22       805.44, 241.92       ``clk_sample`` behind ``u_solver_cg``    2
23       955.20, 241.92       ``clk_sample`` behind ``u_regs/u_cg``    2
24       1,105.44, 241.92     ``clk_sample`` behind ``u_solver_cg``    2
30       1,030.08, 419.58     ``clk_sample`` behind ``u_solver_cg``    2
32       1,258.08, 49.14      ``clk_sample`` behind ``u_regs/u_cg``    2
33       1,407.84, 49.14      ``clk_ctrl``                             2
44       1,244.16, 204.12     ``clk_sample`` behind ``u_regs/u_cg``    2
47       1,632.96, 204.12     ``clk_sample`` behind ``u_solver_cg``    2
49       1,932.96, 204.12     ``clk_sample`` behind ``u_solver_cg``    2
======== ==================== ======================================= =======

Places are those of the flops' lower left corners. A flop's clock pin
stays on its tree while it is spare, so the gated clocks' power includes
the spare flops' clock pins.

12.3 Metal-only changes
-----------------------

A later release may change Metal1 to Metal5 and Via1 to Via4 only.
TopVia1 and TopMetal1, which carry the supply grid and the supply pins,
TopMetal2, and every layer below Metal1 stay exactly as in release 1.4, so
that the base layers and the chip's supply and pin connections are reused.
Such a release follows the procedure below.

1. The RTL change is a patch that make applies to a copy of release
   1.4's RTL. It is synthesized, and the changed registers' fan-in cones
   are compared with release 1.4's netlist to list the gates to add.
2. release 1.4's routed database is rebuilt from its commit, and a
   scripted ECO stage maps each new gate onto a spare of its kind near
   its loads, within the reach given in section 12.2. It takes the used
   inputs off their tie nets, connects the spares' pins to the functional
   nets, and lifts dont_touch from the used spares only. No cell is
   added, removed, moved or resized, and the fill stays as it is.
3. A spare flop put to use keeps its clock. If it must be on a scan
   chain, it is stitched by metal into the chain beside it, and the chain
   lengths stay within 10% of their mean.
4. Only the changed nets are rerouted, on Metal2 to Metal5, and the
   layout is extracted again.
5. Sign-off runs with the same locked limits and a ``[frozen]`` table
   that starts from release 1.4's final DEF and keeps ports, pins, pin
   order, outline and the base layers, with TopVia1 and TopMetal1 as kept
   layers. Equivalence is proved against the patched RTL, and every
   target of release 1.4 must hold again.

12.4 Pins, outline, abstract and timing
---------------------------------------

Release 1.4 is placed and routed anew within release 1.3's outline, pins
and floorplan, with release 1.3's RTL and netlist. The sign-off frozen
check against release 1.3's final DEF found no change of ports, pin
shapes, pin order or outline, and the LEF equals release 1.3's line for
line but for the antenna areas of 153 pins (``make check-lef``). The
chip's floorplan, supply and pin connections stand as they are, and it
takes the new GDS, LEF, netlist, SPEF, timing models and SDC from ``make
views``. Test patterns must be generated from the release 1.4 netlist,
since the flops are placed anew.

The mean clock arrivals, from which the port budgets count, are listed
below (views reading of the release run).

=========== ====================== ====================== ======================
Clock       Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ====================== ====================== ======================
clk_sample  1.976 ns               1.235 ns               0.822 ns
clk_ctrl    1.961 ns               1.218 ns               0.817 ns
=========== ====================== ====================== ======================

The clocks arrive about 0.12 ns earlier than in release 1.3 at the slow
corner, so the neighbours' registers must be clocked at these figures, not
at release 1.3's.

The same run's flat figures with the written SDC are listed below,
against those of sign-off.

============================= =============== ==================
Figure (ns)                   Views reading   Sign-off run
============================= =============== ==================
func setup, slow              +0.195          +0.195
func hold, fast               +0.006          +0.040
shift setup, slow             +18.146         +18.182
shift hold, fast              +0.006          +0.040
============================= =============== ==================

The function, registers, latency, calibration length and scan chain
lengths are those of release 1.3. Power on the testbench's workload at
the typical corner is 12.53 mW at 153.6 MHz, with 2.84 mW of clock power
and 0.007 mW in the spare cells, against a goal of 13.3 mW.


13. Release 1.5
===============

13.1 Products
-------------

Release 1.5 is release 1.4 with the CLEAR command (CTRL[5]) and the
revision 0x02 in ID[15:8] (interface, sections 2.2 and 2.3). It is made
on release 1.4's routed layout in the metal and via layers alone, so a
chip built on release 1.4's base wafers takes it with new Metal1 to
Metal5 and Via1 to Via4 masks. Its figures come from the release run,
``make signoff`` from a clean checkout of commit baa2975 (run record
*Release 1.5 run*). Release 1.5 replaces release 1.4 for
153.6 MHz and, like it, meets every 122.88 MHz constraint. The releases
serve the products below.

=========== ===================== ================ ==============================
Release     Product               clk_sample       Build
=========== ===================== ================ ==============================
1.2         122.88 MHz            8.138 ns         ``make release-1.2``
1.3         153.6 MHz, replaced   6.510 ns         ``make release-1.3``
1.4         153.6 MHz, replaced   6.510 ns         the tree, ``make views``
1.5         153.6 MHz             6.510 ns         the tree, ``make eco-layout``
=========== ===================== ================ ==============================

13.2 The change as carried out
------------------------------

The procedure of section 12.3 was followed with one difference in its
first step. A fresh synthesis of the patched RTL builds the changed cones
(the read data bits, the solver's error priority logic and the clock gate
enable) anew, with gates and names that no cluster holds. The change was
therefore written against release 1.4's netlist: each changed register
input keeps its old driver net and gains only the new term, built from
inverters, nand2 and nor2 gates and named by release 1.4's nets
(specification, section 19.3). The patched RTL is synthesized only as
the reference of the equivalence checks.

1. ``make eco-src`` applies ``eco/release_1_5_rtl.patch`` and
   ``eco/release_1_5_tb.patch`` to a copy of the tree in
   ``build/eco/src``.
2. ``make eco-layout`` runs ``eco/clear_cmd.tcl`` on release 1.4's
   ``6_final.odb`` of the tree. It maps the 23 gates onto the free spares
   of their kinds nearest to their loads, takes the used inputs off their
   tie nets, connects the spares to the functional nets and lifts
   dont_touch from the 23 used spares. It destroys the wires of the 47
   touched nets and routes them again with the incremental global route
   and the detailed route on Metal2 to Metal5. The stage fails on any
   router or antenna violation and on any cell added, removed, resized or
   moved. It then extracts, times, streams the GDS and writes the views.
3. ``make signoff`` signs off release 1.5 with ``signoff/iqcal_eco.toml``
   and runs the project's own checks on its database.

The router moved no wire beyond the 47 touched nets, and no clock net. The
changed wiring lies on Metal1 to Metal5 and Via1 to Via4 (``make
check-eco-routes``). The frozen check found every cell, fill included, and
every shape on TopVia1 and TopMetal1 unchanged. The bound of rerouted nets
is 60, the 47 touched nets with a quarter more for neighbours that the
router may move.

13.3 Spares used and left
-------------------------

The change uses 23 spares in 7 clusters, listed below. Every other spare
stays as in release 1.4, with its inputs tied and its output open.

======== ====================================== ===========================
Cluster  Used                                   Function
======== ====================================== ===========================
18       ``inv_0``, ``nand2_0``                 ID select in an access
22       ``inv_0``, ``inv_1``, ``nor2_0``,      error code bits 3 and 0
         ``nor2_1``
24       ``inv_0``, ``inv_1``, ``nor2_0``,      error code bits 2 and 1
         ``nor2_1``
25       ``inv_0``, ``nor2_0``                  CLEAR decode
32       ``inv_0``, ``inv_1``, ``nand2_1``,     read data bits 8 and 9
         ``nor2_0``
44       ``inv_0``, ``inv_1``, ``nand2_0``,     CLEAR decode, DONE, ERROR
         ``nor2_0``, ``nor2_1``
47       ``inv_0``, ``nand2_0``                 solver clock gate enable
======== ====================================== ===========================

Left free are 127 inverters, 134 nand2, 130 nor2 and every xor2, mux2,
a21oi, o21ai, buffer and spare flop, 760 of 783 spares. Every functional
register is still within 132.6 um of a nand2, xor2, mux2, a21oi, o21ai
and buffer that is free. For inverters and nor2 gates the worst distance
to a free one is now 190.0 um and 186.1 um, beyond 150 um for 55 and 53
registers around the used clusters. A later change there takes its
inverters and nor2 gates from the next clusters or builds them from nand2
gates (``make check-spares`` lists the reach of the free spares).

13.4 Pins, outline, abstract and timing
---------------------------------------

Ports, pin shapes, pin order and outline are unchanged (frozen check),
and the LEF equals release 1.4's line for line, antenna areas included
(``make check-eco-lef``). The chip takes the new GDS, netlist, SPEF,
timing models and SDC from the views in ``build/eco/pnr/views``. The scan
chains are unchanged. Test patterns must be generated from the release
1.5 netlist, since the logic cones of nine registers changed.

The mean clock arrivals differ from release 1.4's by 1 ps at most and
are listed below (views reading).

=========== ====================== ====================== ======================
Clock       Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ====================== ====================== ======================
clk_sample  1.976 ns               1.235 ns               0.823 ns
clk_ctrl    1.962 ns               1.218 ns               0.817 ns
=========== ====================== ====================== ======================

The new paths are the block's slowest at the slow corner. The CLEAR term
reaches the GATE pin of the solver's clock gate, which hangs near the
root of the sample clock tree, so its edge comes about 1.4 ns earlier
than that of the register that launches the path. Setup slack there is
+0.140 ns at the slow corner, against +0.195 ns for release 1.4's worst
path, and hold slack through every used spare is at least +0.278 ns.
