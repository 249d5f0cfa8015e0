=========================
iqcal: integration notes
=========================

1. Block
========

1.1 Scope
---------

``iqcal`` is the frequency-dependent IQ imbalance calibrator, hardened as
one macro on IHP SG13G2. It stands between the modem to the south and the
analog transmit front end to the north, with the digital upconverter to
the west and the DAC interface and the detector ADC to the east. Its
function, clocking and floorplan are given in the specification, and its
ports and registers in the interface document. These notes say what the
chip must do to place, supply, clock and test the block, and what each
hand-off view holds.

The notes state release 1.6, the 153.6 MHz product as shipped. It is
release 1.5 with the sample reset asserted through its synchronizers and
four nets routed anew (section 9.2), and the figures of release 1.5's runs
that these notes give hold for it unchanged, as its release run found
(section 1.2). Release 1.7, the 122.88 MHz product, is release 1.2 with
the same change of the sample reset in two nets (section 9.2). Release
1.2's figures that these notes give hold for release 1.7, as its release
run found, with the exceptions that section 1.2 lists, and columns and
sentences marked 1.2 therefore give release 1.7's figures too. It has the
same outline, pins, supply pins, port budgets and scan chains as release
1.6, and where it differs a column or a sentence gives its figure. Section
9 lists the releases and what each changed for the chip.

1.2 Sources of the figures
--------------------------

Every figure that depends on the layout names the run that gave it, by
the names below.

==================== ==============================================================================
Name                 Run
==================== ==============================================================================
release run          ``make signoff`` from a clean checkout of commit baa2975 with an empty HOME,
                     the release run of release 1.5 (run record *Release 1.5 run*)
hand-off reading     ``make signoff-eco picture-release`` from a clean checkout of commit 3565680,
                     whose design, flow and checks are those of baa2975, and beside it ``make
                     release-1.2`` with the views check and the clock report of release 1.2 in its
                     checkout (run record *Release 1.5 run*, section 9)
release 1.2 run      ``make signoff`` from a clean checkout of commit 8e0eea6, the release run of
                     release 1.2 (run record *Release 1.2 run*)
arrival reading      ``make eco-clock-references release-1.2-clock-references`` from a clean
                     checkout of commit 1d7c3f7, which adds that report to 22cba0a's tree: the
                     clock arrivals of both releases' final layouts by reference and corner (run
                     record *Release 1.5 run*, section 10)
release 1.6 run      ``make signoff`` from a clean checkout of commit 1d685d6 with an empty HOME,
                     the release run of release 1.6, which ran the sign-off and the own checks of
                     releases 1.4, 1.5 and 1.6 (run record *Release 1.6 run*)
release 1.7 run      ``make signoff`` from a clean checkout of commit 0fcb76a with an empty HOME,
                     the release run of release 1.7, which ran the sign-off and the own checks of
                     releases 1.4 to 1.7 (run record *Release 1.7 run*)
==================== ==============================================================================

The hand-off reading rebuilt release 1.5's layout from the committed
files, signed it off, ran the project's own checks on it and read its
views as the chip's tools would (``make check-views`` in the copy that
builds release 1.5). Its final DEF equals that of the release run byte
for byte, and its figures that the release run also gives are the same.

The release 1.6 run rebuilt releases 1.4 and 1.5 from the committed
files and made release 1.6 on release 1.5's layout. Every figure of release 1.5 that these notes give, read at the
precision given, is release 1.6's too: setup, hold, power, drop, mean
clock arrivals, pins, LEF, scan chains and spares, except where a
sentence gives release 1.6's own. Its timing models differ from release
1.5's in the check arcs of ``rst_sample_n``, which now hold its fall as
well as its rise against each clock and are up to 0.09 ns less strict,
and elsewhere by at most 0.003 ns.

The release 1.7 run rebuilt release 1.2 from its commit and made release
1.7 on its layout. Every figure of release 1.2 that these notes give, read
at the precision given, is release 1.7's too: setup, power, mean clock
arrivals, pins, LEF and scan chains, except the hold of the reset pins in
the shift mode (section 8.2) and where a sentence gives release 1.7's own.
Its timing models differ from release 1.2's in the check arcs of
``rst_sample_n``, which now hold its fall as well as its rise against each
clock; the rest of the models was not compared. The views check of release
1.7 read the same figures as that of release 1.2 but for the reset pins,
whose hold in the shift mode is +0.017 ns at the fast corner where release
1.2 had +0.008 ns, and two D pins that its written SDC leaves
unconstrained, as in release 1.6 (section 8.1).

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

The outline as read from the views is listed below (hand-off reading).

================ ==================================================
Item             Value
================ ==================================================
LEF size         2,949.60 x 608.58 um, class BLOCK
GDS extent       0, 0 to 2,949.60, 608.58 um, top cell ``iqcal``
SRAMs in GDS     2 of 256x32 and 4 of 512x32, each with its layout
================ ==================================================

2.2 Keep-out and halo
---------------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes around the block on those layers. No shape of the block is on
TopMetal2, and the LEF has no TopMetal2 obstruction (section 3.2). The
core stands 10.08 um inside the west and east edges and 11.34 um inside
the south and north edges, and no cell of the block stands in that
margin, so the block needs no placement halo for its own sake. Any halo
is set by the chip's own channel and pin-access rules.

2.3 Pins
--------

Pin placement is governed by the specification, section 12 (Floorplan),
and the pins themselves by the interface document, section 1 (Ports).
The pins as read from the LEF are listed below (hand-off reading).
Positions are the pin centres in um from the block origin.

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
                             chain pins at the chain ends (section 6.1)
North       0
=========== ===== ========== ================================================

Every LEF pin is in each Liberty model with the same direction, and no
model has a pin that the LEF lacks (hand-off reading). Release 1.2 has
the same pins, since sign-off's frozen check found no change of ports, pin
shapes, pin order or outline from release 1.2 to release 1.3, 1.4 and
1.5, each against the one before.

3. Supply
=========

3.1 TopMetal1 straps
--------------------

The power grid is described in the specification, section 14 (Power
grid). The block's supply pins are its TopMetal1 straps, which run over
the full height of the outline and reach the south edge, where the chip
must feed them. The straps as read from the LEF are listed below
(hand-off reading).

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

With every strap fed at its south end and the workload's power at the
typical corner, sign-off's static drop is 0.18% on VDD and 0.15% on
VSS (hand-off reading), against the block's limit of 2% per rail.
The chip's own drop up to the south edge adds to it, so the chip must
keep its share within what its own budget leaves above these figures.
Release 1.2 passed the same check in its release run, and release 1.7
reads 0.12% on VDD and 0.11% on VSS (release 1.7 run).

3.2 TopMetal2
-------------

TopMetal2 over the block belongs to the chip's supply to the analog front
end. The block draws nothing on it, which the project's TopMetal2 check
measures on the GDS (hand-off reading). The chip's TopMetal2 lines there
must keep the kit's rule TM2.bR: where a line is wider than 5 um and runs
beside another for more than 50 um, the two must be at least 5 um apart,
in straps and rings too. The block cannot check this rule for the chip.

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

=========== ========== ================= ================= ================== =================
Mode        Clock      Period, 1.5 (ns)  Period, 1.2 (ns)  Setup uncertainty  Hold uncertainty
=========== ========== ================= ================= ================== =================
func        clk_sample 6.510             8.138             0.25 ns            0.05 ns
func        clk_ctrl   25.0              25.0              0.80 ns            0.05 ns
shift       clk_sample 40.0              40.0              0.80 ns            0.05 ns
shift       clk_ctrl   40.0              40.0              0.80 ns            0.05 ns
=========== ========== ================= ================= ================== =================

In the functional mode the two clocks are asynchronous. In the shift mode
the tester drives both clock ports from one clock.

The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree must clock the neighbours' registers at the
arrival of its edge at the block's clock pin plus that mean. The mean
arrivals below count from the block's clock pin, with an ideal edge there
and no driver before it. Each register's arrival is taken midway between
its early and its late arrival, which the constraints' derates of 0.95
and 1.05 set apart, and the mean is taken over the registers that the
budgets refer to: every register clocked on the rising edge, SRAMs, clock
gates and any register that drives a clock left out, 3,607 of
``clk_sample`` and 85 of ``clk_ctrl`` in release 1.5, 3,587 and 81 in
release 1.2. This is the reference of the hand-off views. The timing
models and the written SDC are both made without a driving cell on the
clock ports (section 7.2), the models give every arc from the clock pin,
and the SDC refers each budget to the register nearest this mean (section
8.1). These are the arrivals that the chip's tree is built to.

=========== ======== ====================== ====================== ======================
Clock       Release  Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========== ======== ====================== ====================== ======================
clk_sample  1.5      1.976 ns               1.235 ns               0.823 ns
clk_ctrl    1.5      1.962 ns               1.218 ns               0.817 ns
clk_sample  1.2      2.147 ns               1.339 ns               0.884 ns
clk_ctrl    1.2      2.097 ns               1.301 ns               0.871 ns
=========== ======== ====================== ====================== ======================

The fast corner times the SRAMs with the kit's only fast view, at 1.32 V
and -55 C.

The figures are those of the views checks of both releases in the
hand-off reading. The arrival reading measured the same means with the
written SDC of each release, within 0.001 ns at every corner. The early
and late means lie about 5% either side: at the slow corner 1.879 and
2.076 ns for ``clk_sample`` and 1.863 and 2.060 ns for ``clk_ctrl`` in
release 1.5 (arrival reading). The control clock's tree is delayed at
its root to meet the sample clock's mean arrival.

The driver of each clock pin belongs to the chip's tree, and its delay
counts before the pin. Its slew at the pin still moves the arrivals
inside the block: the timing models take the clock pin's transition as
an index of their setup, hold and clock-to-output tables, while the
figures above assume an ideal edge.
With the ``sg13g2_buf_8`` and 52 fF that sign-off places at the clock
ports (section 7.2), the slew at the pin is 0.101 ns for ``clk_sample``
and 0.062 ns for ``clk_ctrl`` at the slow corner, and the registers' mean
arrival, counted from the input of the tree's root buffer, is 0.052 ns
and 0.035 ns later than with an ideal edge (arrival reading, release
1.5).

The SRAM clock pins are clocked ahead of the registers on purpose, by
1.2 ns in the plan of release 1.5 (specification, section 13) and by
1.0 ns in that of release 1.2 (run record *Release 1.2 run*). The sinks
of each clock lie at the slow corner as below, in ns, by the groups of
the project's clock report. The columns "pin, midway" count from the
block's clock pin with an ideal edge and give midway arrivals, as the
mean arrivals above do. The columns "driver, late" count from the input
of the ``sg13g2_buf_8`` that the block's own constraints place before
the clock port, and give late arrivals. Both are from the arrival
reading, which read each release's final layout with its SPEF of the
slow corner under the written SDC and under the block's constraints.

======================================= ============== ============== ============== ==============
Sinks                                   1.5, pin,      1.5, driver,   1.2, pin,      1.2, driver,
                                        midway         late           midway         late
======================================= ============== ============== ============== ==============
``clk_sample``, registers of the mean   1.844 to 2.146 2.062 to 2.379 2.047 to 2.335 2.274 to 2.575
``clk_sample``, always-on registers     1.911 to 2.146 2.131 to 2.379 2.047 to 2.335 2.274 to 2.575
``clk_sample``, means of gated groups   1.859 to 2.137 2.077 to 2.369 2.114 to 2.245 2.343 to 2.481
SRAM clock pins                         0.828 to 0.981 0.995 to 1.154 1.129 to 1.306 1.309 to 1.495
``clk_ctrl`` registers                  1.904 to 1.972 2.074 to 2.145 2.039 to 2.108 2.216 to 2.289
======================================= ============== ============== ============== ==============

The two references differ by the modelled driver and by the derate
(arrival reading). For the mean of ``clk_sample``'s registers in release
1.5 at the slow corner, the driver adds 0.119 ns, its own delay of
0.067 ns, which the timer places on the wire from the port to the tree's
root, and 0.052 ns from its slew in the tree. From midway to late adds a
further 0.105 ns, so the mean moves from 1.977 to 2.201 ns in that
reading, by 0.224 ns.
For ``clk_ctrl`` the two steps are 0.070 and 0.102 ns. In release 1.2
they are 0.118 and 0.114 ns for ``clk_sample`` and 0.071 and 0.109 ns for
``clk_ctrl``.

The project's clock report (``make check-clocks``) reads the layout under
the block's own constraints and reports late arrivals, so its figures
count from the driver's input. Those of the hand-off reading, release
1.5's from ``make eco-checks`` and release 1.2's from ``make
check-clocks`` in its checkout, are the "driver, late" figures of the
last four rows, and the arrival reading gave the same under the block's
constraints. The clock report's figures are therefore not the ones to
build the chip's tree to. Neither it nor the views' mean arrival was
found wrong: the mean lay below every register of the clock report only
because the two count from different points. The Liberty models carry the
spread of the trees as their clock tree paths.

4.2 Resets
----------

``rst_sample_n`` and ``rst_ctrl_n`` are asynchronous and active low.
``rst_ctrl_n`` is asserted at once and released through the block's own
synchronizer. ``rst_sample_n`` is asserted and released through the
block's synchronizers on both clocks, so the block takes it two clocks
after the pin falls or rises. Each must be held low for at least 100 ns
with both clocks running, as the specification, section 9 (Clocks and
resets), derives. A reset of one domain alone is allowed, and its effect
is given in the same section.

Both products, releases 1.6 and 1.7, take the resets so. The releases
before them, 1.2 among them, asserted ``rst_sample_n`` at once (design
review, row R5).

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
section 2 (Register port). The chip's master must keep to that handshake,
and a request may be raised at any time after reset, since the front end
holds it until the sample domain is ready.

Release 1.5 adds the CLEAR command in CTRL[5] and reads the revision 0x02
in ID[15:8], and release 1.6 keeps both. Release 1.7 reads the revision
0x01 and ignores CTRL[5], so software that serves both products reads
the revision before it uses CLEAR (interface, section 2.2). Both have
the SAT flag in STATUS[3] and its clear in CTRL[4].

The SRAM BIST port runs on ``clk_sample`` and is specified in the
interface document, section 3 (SRAM BIST). The chip's BIST controller
must keep the idle clocks around each change of ``bist_en`` and the read
latency that this section gives.

6. Test
=======

6.1 Chains
----------

The scan structure is given in the specification, section 15 (Test). The
chains are stitched at global placement, before the spare cells are
inserted, and no spare is on a chain, so release 1.5's chains are those
of release 1.4's layout, on which it was made. They are listed below,
with their lengths and the span of their flops from the placement log of
release 1.4 in the hand-off reading, and their pins from the views. Six
lockup latches (``scan_lockup_*``, ``sg13g2_dllrq_1``) stand where a
chain passes between the sample and control clock trees.

====== ======= ==================== ========================================
Chain  Flops   Span of flops (x um) ``scan_in`` and ``scan_out`` pins (x um)
====== ======= ==================== ========================================
0      458     21.36 to 500.48      21.60, 483.36
1      459     502.69 to 826.54     500.64, 810.72
2      458     826.79 to 1,065.25   865.44, 1,040.16
3      459     1,066.00 to 1,303.93 1,082.88, 1,327.20
4      458     1,304.56 to 1,656.64 1,341.12, 1,599.84
5      459     1,658.24 to 1,975.95 1,632.48, 1,896.48
6      458     1,976.14 to 2,258.59 1,938.24, 2,184.96
7      459     2,258.75 to 2,931.12 2,224.32, 2,928.48
====== ======= ==================== ========================================

The 3,668 flops shift through every chain in the project's gate-level
shift simulation of release 1.5's netlist (hand-off reading). Release
1.2 has the same pins and chains of 458 and 459 flops, but its flops are
placed by its own layout, so the chip's test patterns must be generated from the
netlist of the release that it takes.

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

Port budgets are given in the functional mode in ns, the same in both
products, and count from the mean clock arrival at the port registers
(section 4.1). The minimum input and output delays are 0 ns, so every
port keeps its hold check. The budgets of each interface are listed
below.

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
Each bound is one sample period, 6.510 ns in release 1.5 and 8.138 ns in
release 1.2, which the functional SDC sets once. The shift mode has none
besides its case analysis. No clock groups and no false path of both
setup and hold are used, so every crossing keeps a bound.

================================================= ================================= ================================================
Paths                                             Exception                         Reason
================================================= ================================= ================================================
``u_regport/port_req``, ``port_write``,           max delay of one sample period    request level into the two-flop synchronizer of
``port_addr``, ``port_wdata`` to ``clk_sample``   without clock latency, no hold    the register file, and the data that it
                                                  check                             qualifies, held while the request is in flight
``u_regs/port_ack``, ``port_rdata`` to            max delay of one sample period    acknowledge level into the two-flop
``clk_ctrl``                                      without clock latency, no hold    synchronizer of the front end, and the read
                                                  check                             data, held until the request falls
``rst_sample_n``, ``rst_ctrl_n``                  max delay of one sample period,   taken by reset synchronizers on each clock,
                                                  no hold check                     ``rst_ctrl_n`` on its release alone
through the lockup latches ``scan_lockup_*``      max delay of one sample period    shift data between the clocks, which reaches
                                                  without clock latency, no hold    only scan inputs that ``scan_en`` deselects
                                                  check
================================================= ================================= ================================================

One period of ``clk_sample`` bounds each crossing. A qualified word then
settles within one sample clock of its request or acknowledge, which takes
at least two clocks of the receiving side to pass its synchronizer. The
same bound on the reset wires lets every synchronizer of one reset see
each of its edges within one clock. All these paths lie inside the block, so the
timing models hold none of them.

7.4 Netlist names
-----------------

The netlist is flat. Every cell name begins with the path of its unit
(``u_comp/``, ``u_regs/u_req_sync/``), and the constraints name cells by
these paths. The SRAMs are ``u_sram_meas/u_macro``,
``u_sram_norm/u_macro`` and ``u_sram_cap0a/u_macro`` to
``u_sram_cap1b/u_macro``. The spare cells are ``spare_<cluster>_<kind>_<n>``
(section 9.3).

8. Hand-off views
=================

8.1 Content
-----------

``make eco-layout`` writes every view of release 1.5 from its one routed
database into ``build/eco/pnr/views/``, ``make reset-eco-layout`` those of
release 1.6 into ``build/reset_eco/pnr/views/`` and ``make
release-1.7-layout`` those of release 1.7 into
``build/release_1_7/pnr/views/``. Each timing model is written in a router
session with only its own corner loaded, because with several corners
loaded the fast model takes the slow corner's clock-to-output. The SDC of
both modes is written in one session with all three corners and their
parasitics loaded, so that the register that the port budgets refer to
lies nearest the mean clock arrival at every corner. The views and the
estimates that they rest on are listed below.

====================================== ================================================ ==================================================
File                                   Content                                          Rests on
====================================== ================================================ ==================================================
``iqcal.gds``                          routed block, cells and the six SRAMs merged     DRC and LVS of sign-off with the SRAMs as the
                                                                                        kit's black boxes, density rules not run
``iqcal.lef``                          abstract, supply pins on the TopMetal1 straps,
                                       Metal1 to TopMetal1 obstructed
``iqcal_slow.lib``, ``_typ``,          timing model of each corner, functional mode,    the SPEF of its corner, and at the fast corner
``_fast``                              no derate inside its arcs                        the SRAMs' timing in the kit's only fast view,
                                                                                        at 1.32 V and -55 C
``iqcal.v``, ``iqcal.pg.v``            final netlist, scan stitched, without and with   LVS against the SRAMs as black boxes
                                       supply pins, no fill cells
``iqcal_slow.spef``, ``_typ``,         parasitics of the final layout                   the kit's one RC rule set: nominal at typical,
``_fast``                                                                               capacitance x 1.12 at slow and x 0.88 at fast,
                                                                                        resistance unchanged, as sign-off scales it
``iqcal_func.sdc``,                    constraints of each mode, flat, with the         no driving cells (section 7.2)
``iqcal_shift.sdc``                    reference registers of the budgets named
``iqcal_spares.csv``                   in release 1.5 only, the spare cells with
                                       kind, cell, cluster, place, orientation and
                                       clock (section 9.3)
====================================== ================================================ ==================================================

``constraints/`` in the same folder holds the copies of the block's own
constraints that the views were written from. They source the SDC
procedures of the sign-off command, which the written SDC files do not
need.

8.2 Reading the views
---------------------

``make check-views`` reads the views as the chip's tools would and fails
on any fault. ``make test-views-check`` shows that it fails on views with
a wrong outline, a pin on the north edge, a supply shape and an
obstruction on TopMetal2, the slow model in place of the fast one, a
missing shift SDC, a spare list with a missing, changed or misplaced
cell, and a report without a clock's arrival. It reads:

* the LEF with the technology LEF in a fresh router session, against the
  outline, the pin edges and bit order and the grid's straps,
* each corner's model in a top with one instance of the block, propagated
  clocks reaching the block at 0 ns and the neighbours' registers clocked
  at the block's mean arrival, against the budgets of section 7.1,
* each mode's written SDC on the final netlist with the three corners'
  SPEF, against the constraints that it was written from,
* the GDS in KLayout, against the LEF's outline, and the spare list
  against the netlist, the LEF and the GDS.

Timed with ideal clocks, the model's clock tree path is taken off the
clock pin, which does not match budgets that count from the mean
arrival. The models must therefore be timed with propagated clocks.

The models carry no derate inside their arcs. The check puts the block's
5% derates on them at the top, which the delay arcs take and the setup
and hold arcs of the inputs do not. The worst slack of each interface of
release 1.5 in the models is listed below, in ns, setup at the slow
corner and hold at the slow and fast corners, beside the same ports
timed flat with the written SDC (hand-off reading).

=============== ============ =========== =========== ====================
Interface       Setup, slow  Hold, slow  Hold, fast  Flat: setup, hold
                                                     slow, hold fast
=============== ============ =========== =========== ====================
``tx_in_*``     2.094        0.305       0.114       1.946, 0.260, 0.091
``tx_out_*``    1.534        0.574       0.183       1.522, 0.419, 0.125
``det_data``    1.574        0.115       0.029       1.430, 0.073, 0.006
register in     10.780       0.319       0.102       10.692, 0.218, 0.062
register out    12.156       0.517       0.178       12.265, 0.585, 0.205
BIST in         1.375        0.261       0.091       1.234, 0.220, 0.068
``bist_rdata``  0.753        0.691       0.219       0.739, 0.535, 0.161
``scan_in``     1.276        0.306       0.085       1.131, 0.264, 0.063
``scan_out``    0.894        0.652       0.217       0.896, 0.498, 0.159
=============== ============ =========== =========== ====================

At the inputs the models read up to 0.15 ns more setup slack and up to
0.10 ns more hold slack than flat timing, because their check arcs hold
the block's internal paths without the derate. At ``tx_out_*``,
``bist_rdata`` and ``scan_out`` they read about 0.15 ns more hold slack
at the slow corner and 0.06 ns at the fast one, and at the register
port's outputs up to 0.11 ns less. The chip must therefore either time
the block flat with the netlist, SPEF and SDC, or keep these differences
as margin on the ports.

The clock-to-output of every output interface falls from the slow to the
typical to the fast model (``tx_out_*`` 3.002, 1.859 and 1.221 ns), so each
model holds its own corner.

Release 1.2's models are written at 8.138 ns from its own layout, so
every slack differs. The same reading of its views (hand-off reading, in
release 1.2's checkout) gives the figures below, in ns.

=============== ============ =========== =========== ====================
Interface       Setup, slow  Hold, slow  Hold, fast  Flat: setup, hold
                                                     slow, hold fast
=============== ============ =========== =========== ====================
``tx_in_*``     3.726        0.317       0.115       3.570, 0.267, 0.089
``tx_out_*``    3.351        0.440       0.136       3.352, 0.298, 0.085
``det_data``    2.788        0.351       0.096       2.635, 0.301, 0.070
register in     11.282       0.332       0.107       11.191, 0.228, 0.065
register out    12.142       0.502       0.172       12.238, 0.562, 0.197
BIST in         2.819        0.323       0.091       2.669, 0.273, 0.065
``bist_rdata``  2.309        0.783       0.259       2.308, 0.642, 0.209
``scan_in``     2.773        0.293       0.097       2.618, 0.239, 0.070
``scan_out``    2.355        0.441       0.136       2.455, 0.299, 0.085
=============== ============ =========== =========== ====================

Each written SDC times the final netlist exactly as the constraints that
it was written from, at every corner. Releases 1.5 and 1.2 have no
unconstrained endpoint. In releases 1.6 and 1.7 the D pins of the first
flops of the sample reset's two synchronizers are bound by the reset
ports' maximum delay alone, since those ports have no input delay: the
timer times them (in release 1.6 +5.79 and +5.98 ns at the slow corner)
but counts them as two unconstrained endpoints. The reference registers
lie within 3 ps of the mean arrival at each corner in releases 1.5 and 1.6
and within 4 ps in release 1.2. Timed flat with the hand-off SPEF and the
written SDC, each release reads the figures below, against those of
sign-off, which keeps the neighbours' driving cells. The views columns and
release 1.5's sign-off column are from the hand-off reading, and release
1.2's sign-off column is from the release 1.2 run.

============================= =============== ============== =============== ==============
Figure (ns)                   1.5, views      1.5, sign-off  1.2, views      1.2, sign-off
============================= =============== ============== =============== ==============
func setup, slow              +0.140          +0.140         +1.530          +1.530
func hold, fast               +0.006          +0.040         +0.065          +0.092
shift setup, slow             +18.147         +18.181        +18.113         +18.159
shift hold, fast              +0.006          +0.040         +0.008          +0.065
============================= =============== ============== =============== ==============

In release 1.5 the hold at the fast corner in both modes is on
``det_data``, read at +0.006 ns with the written SDC and at +0.040 ns by
sign-off on ``det_data[10]``. In release 1.2 the least is on the reset
pins in the shift mode, +0.008 ns; in release 1.7 it is +0.017 ns there
with the written SDC and +0.067 ns by sign-off (release 1.7 run), and the
other figures of the table are release 1.2's. The written SDC has no
driving cell (section 7.2), so it times these inputs from an ideal edge,
where sign-off drives them from a ``sg13g2_buf_4``. The chip's own drivers
and wire replace both, so the chip must time the hold of ``det_data`` and,
in the shift mode, of the reset pins with its real drivers.

9. Releases
===========

9.1 Products
------------

The releases and the products that they serve are listed below. A chip at
122.88 MHz takes release 1.7, or release 1.6. Every port budget is given
in ns, and timed at 8.138 ns release 1.6's layout has +1.768 ns of setup
slack at the slow corner and meets hold at the slow and fast corners
(release 1.6 run, ``make check-grade-8138``). Release 1.7 draws less
power there, 9.69 mW with 2.17 mW of clock power on the testbench's
workload at the typical corner (release 1.7 run), against 12.53 mW with
2.84 mW for release 1.6 at 153.6 MHz (release 1.6 run).

======= ======= ===================== ================ ==========================================
Release Commit  Product               clk_sample       Build
======= ======= ===================== ================ ==========================================
1.0     f245208 122.88 MHz, replaced  8.138 ns         ``make release-1.0``
1.1     7ce10c8 122.88 MHz, replaced  8.138 ns         ``make release-1.1``
1.2     8e0eea6 122.88 MHz, replaced  8.138 ns         ``make release-1.2``
1.3     e451a84 153.6 MHz, replaced   6.510 ns         ``make release-1.3``
1.4     b99043a 153.6 MHz, replaced   6.510 ns         the tree, ``make views``
1.5     baa2975 153.6 MHz, replaced   6.510 ns         the tree, ``make eco-layout``
1.6     1d685d6 153.6 MHz             6.510 ns         the tree, ``make reset-eco-layout``
1.7     0fcb76a 122.88 MHz            8.138 ns         the tree, ``make release-1.7-layout``
======= ======= ===================== ================ ==========================================

9.2 What each release changed for the chip
------------------------------------------

Each release kept the outline, ports, pin shapes, pin order and supply
pins of the one before, as sign-off's frozen check and the comparison of
the LEF with the one before found in its release run, so the chip's
floorplan, supply and pin connections stand from release 1.0 on. Each
release needs its own GDS, netlist, SPEF, timing models and SDC, and,
where placed anew, its own LEF (antenna areas only) and test patterns.

1. Release 1.1 added the sticky saturation flag SAT in STATUS[3] and its
   clear in CTRL[4], by an ECO on release 1.0's routed layout. Its LEF
   differed from release 1.0's only in the antenna areas of one pin.
2. Release 1.2 gated the clocks of the registers that hold while the
   block streams (specification, section 16), with the same function and
   registers. Power fell from 19.10 to 9.69 mW. It was placed and routed
   anew, so its LEF differs from release 1.1's in the antenna areas of
   117 pins, its clock tree and mean arrivals are new and its SRAM clocks
   are advanced by 1.0 ns.
3. Release 1.3 closed the same RTL at 6.510 ns (153.6 MHz), with the SRAM
   clocks advanced by 1.2 ns. Times that software counts in sample
   clocks became 20% shorter. It was placed anew, and its LEF differs
   from release 1.2's in the antenna areas of 135 pins.
4. Release 1.4 added 1,002 spare cells in the base layers (section 9.3),
   with release 1.3's RTL and netlist. It was placed anew, its LEF
   differs from release 1.3's in the antenna areas of 153 pins, and its
   mean clock arrivals are about 0.12 ns earlier than release 1.3's.
5. Release 1.5 added the CLEAR command and the revision 0x02 (section 5)
   on 23 of release 1.4's spare cells, in Metal1 to Metal5 and Via1 to
   Via4 alone. A chip built on release 1.4's base wafers takes it with
   new masks for those layers. Its LEF equals release 1.4's, antenna
   areas included, its mean clock arrivals are within 1 ps of release
   1.4's and its scan chains are unchanged, but the logic cones of eight
   registers and of the solver's clock gate changed, so test patterns
   come from its own netlist (release run).
6. Release 1.6 asserts the sample reset through its synchronizers
   (specification, section 20) by moving six pins of four flops between
   four nets in Metal1 to Metal5 and Via1 to Via4, with no spare cell. A
   chip on release 1.4's base wafers takes it with new masks for those
   layers. Its LEF equals release 1.5's, antenna areas included, its mean
   clock arrivals are release 1.5's to the picosecond and its scan chains
   are unchanged, but the logic cones of the four flops changed, so test
   patterns come from its own netlist (release 1.6 run).
7. Release 1.7 makes the change of release 1.6 on release 1.2's layout
   (specification, section 21): six pins of the same four flops move
   between two nets in Metal1 to Metal5 and Via1 to Via4, with no spare
   cell. A chip on release 1.2's base wafers takes it with new masks for
   those layers. Its LEF equals release 1.2's, antenna areas included,
   its mean clock arrivals are release 1.2's to the picosecond and its
   scan chains are unchanged, but the logic cones of the four flops
   changed, so test patterns come from its own netlist (release 1.7
   run).

9.3 Spare cells
---------------

Release 1.6 holds release 1.4's 69 clusters of spare cells, 1,002 cells
in all, in three staggered rows in each of the west region and the
strips under each size of SRAM (specification, section 18). The mix of a
cluster is listed below.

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
two digits, and the tie nets ``spare_<cluster>_low_<n>``. Every input of
a free spare is tied low by a tie cell of the same cluster, every output
is open, and every spare is fixed. The views' spare list
(``iqcal_spares.csv``) gives kind, cell, cluster, place, orientation and
clock of each, and the views check reads it against the netlist and the
settings (hand-off reading).

The 24 spare flops stand in 12 control clusters. Their D, scan input,
scan enable and reset are tied low, so each holds 0, and none is on a
scan chain. Each is clocked on the tree of the unit that it stands in, as
listed below, so that a spare flop put to use is timed at once and needs
no new clock wire. A flop's clock pin stays on its tree while it is
spare, so the gated clocks' power includes the spare flops' clock pins.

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

Places are the lower left corners of each cluster's first flop. Release
1.5 uses 23 spares in 7 clusters, listed below, and release 1.6 uses none.
Every other spare stays as release 1.4 left it.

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
a21oi, o21ai, buffer and spare flop, 760 of 783 spares (release run and
hand-off reading, ``make check-spares``). Every functional register is
within 132.6 um of a free nand2, xor2, mux2, a21oi, o21ai and buffer. For
inverters and nor2 gates the worst distance to a free one is now 190.0 um
and 186.1 um, beyond 150 um for 55 and 53 registers around the used
clusters, so a later change there takes its inverters and nor2 gates from
the next clusters or builds them from nand2 gates. Every register of the
register file, the register port and the solver's sequencer is within
300 um of a free spare flop on its own clock, at most 235.0 um (hand-off
reading).

9.4 Metal-only changes
----------------------

A later release may change Metal1 to Metal5 and Via1 to Via4 only.
TopVia1 and TopMetal1, which carry the supply grid and the supply pins,
TopMetal2, and every layer below Metal1 stay exactly as in release 1.4,
so that the base layers and the chip's supply and pin connections are
reused. Releases 1.5 and 1.6 were made this way, each on the routed
layout of the release before it, and a later release follows the same
procedure.

1. The RTL and testbench changes are patches that make applies to a copy
   of the tree (``make eco-src``, ``make reset-eco-src``). The change is
   written against the routed netlist. Each changed register input keeps
   its old driver net and gains only the new term, built from gates of the
   spare kinds and named by that netlist's nets (specification, section
   19.3). A fresh synthesis of the patched RTL builds the changed cones
   anew with gates and names that no cluster holds, so it serves only as
   the reference of the equivalence checks.
2. A scripted stage maps each gate onto the free spare of its kind nearest
   to its loads, takes the used inputs off their tie nets, connects the
   spares to the functional nets and lifts dont_touch from the used
   spares only. No cell is added, removed, moved or resized, and the fill
   stays as it is.
3. A spare flop put to use keeps its clock. If it must be on a scan
   chain, it is stitched by metal into the chain beside it, and the chain
   lengths stay within 10% of their mean. Release 1.5 used no flop, so
   this step is untried.
4. Only the touched nets are rerouted, on Metal2 to Metal5, by the
   incremental global route and the detailed route, and the layout is
   extracted again. The stage fails on any router or antenna violation.
5. Sign-off runs with the same locked limits and a ``[frozen]`` table
   that starts from the routed final DEF and keeps ports, pins, pin order,
   outline and the base layers, with TopVia1 and TopMetal1 as kept
   layers, and goals of no cell added, removed, resized or moved.
   Equivalence is proved against the patched RTL and its synthesis, and
   every target must hold again.

Release 1.5 touched 47 nets against a bound of 60, the 23 outputs of the
new gates, 9 nets that lost a pin to them, 5 that gained a load and 10
tie nets. The router moved no other wire and no clock net (release run,
``make check-eco-routes``). Release 1.6 touched 4 nets against a bound
of 10, the reset and constant high nets of its two synchronizers, and
the router moved no other wire (release 1.6 run, ``make
check-reset-eco-routes``).
