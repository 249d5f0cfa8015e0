===============
Release 1.4 run
===============

1. Change
=========

Release 1.4 is release 1.3 with spare cells in the base layers, so that a
later functional fix can be made in the metal and via layers alone. The
RTL, the synthesized netlist (33,204 cells), ports, pins, outline,
period, port budgets, the SRAM row, the compensator's slices, the clock
gates and the scan chains are those of release 1.3. A new layout stage
(``flow/spares.tcl``) inserts the clusters after global placement and
scan stitching, ties and fixes them, and the stages after it place and
route the design around them.

The release run was ``make signoff`` from a clean checkout of commit
b99043a with an empty HOME, with the locked limits beside it. It rebuilt
release 1.3 from commit e451a84 for the frozen start, the LEF comparison
and the power by group, built release 1.4 from the tree, signed it off
with ``signoff/iqcal.toml`` and ran the project's own checks on its
database. It took 30 minutes on 15 CPUs. Its final DEF equals byte for
byte that of the tree's runs at commit ec001f5 in sections 2 to 8, and
its rebuilt release 1.3 final DEF and LEF equal those of release 1.3's own
release run. Section 6 gives its result.

2. Spare plan as built
======================

The stage reports the clusters below (``spares.txt`` in the layout folder
and ``make check-spares`` on the final DEF).

===================== ========= ========= ======= ===========
Region                Clusters  Control   Cells   Area (um2)
===================== ========= ========= ======= ===========
West                  13        0         182     1,698
Under 256x32 SRAMs    19        7         287     3,498
Under 512x32 SRAMs    37        5         533     5,559
Total                 69        12        1,002   10,756
===================== ========= ========= ======= ===========

The picture below shows the final layout with the 69 clusters in yellow
(``make picture-spares``).

.. image:: spares_layout.png
   :width: 100%

The spares take 0.63% of the core. Utilization of the routed layout is
56.9%, against 55.9% for release 1.3, since the tree and repair add
another 0.4 points around them. The worst distance from a functional
register to a spare of each logic kind is listed below, with every
register of the control units to the nearest spare flop.

=============================== ============ ============ ==================================
Item                            Worst (um)   Bound (um)   Register
=============================== ============ ============ ==================================
``inv``                         130.8        150          ``u_gen/inc1_q[11]``
``nand2``                       130.3        150          ``u_regs/cfg_fstep[13]``
``nor2``                        130.8        150          ``u_regs/cfg_level_lo[0]``
``xor2``                        132.6        150          ``u_regs/cfg_fstart[13]``
``mux2``                        131.2        150          ``u_regs/cfg_level_lo[0]``
``a21oi``                       132.1        150          ``u_gen/inc1_q[23]``
``o21ai``                       132.3        150          ``u_regs/cfg_fstart[13]``
``buf``                         131.5        150          ``u_regs/cfg_beat[12]``
Flop, register file (284)       167.0        300          ``u_regs/cfg_beat[15]``
Flop, register port (77)        181.1        300          ``u_regport/port_addr[0]``
Flop, solver sequencer (408)    235.0        300          ``u_solver/norm_din[6]``
=============================== ============ ============ ==================================

The first run with spares found the solver's control registers by the
driver of their reset pins. Synthesis had buffered the tie of the
non-reset registers' reset pins through inverters and buffers, so every
solver register counted, 793 of them, and the control clusters spread
over the datapath (16 registers beyond 250 um in the spares' check). The
registers are now found through that tree to the tie cell, which gives
the 408 of the sequencer, and 12 control clusters (2, 4 and 6) keep them
within 238 um at global placement. A run with 13 control clusters had
put none over the register port, since its clusters went to the nearest
register's unit, so each unit now takes its own share.

3. Layout against release 1.3
=============================

The runs are listed below, slacks in ns at the slow corner. Release 1.3
is its rebuilt layout from commit e451a84.

============================ ======== ======== ======== ======== ======== =======
Run                          Place    Tree     Global   Final    Hold     Cells
============================ ======== ======== ======== ======== ======== =======
Release 1.3                  -0.789   +0.043   +0.129   +0.110   +0.053   37,409
Spares, 13 control clusters  -0.790   +0.023   +0.065   +0.024   not run  37,525
Spares, built plan           -0.790   +0.139   +0.185   +0.195   +0.040   37,868
============================ ======== ======== ======== ======== ======== =======

Cells are the design's own, spares apart, and hold is sign-off's (the
first run with spares was not signed off). Placement is timed with ideal
clocks and is the same to 1 ps, since the spares go in after global
placement and are held off the slice rows. The tree and repair after
global route differ with the legalized places. In the built plan the
repair after global route added 460 more cells than in release 1.3,
mostly fanout and rebuffer buffers, and the layout came out 0.085 ns
better. Between the two runs with spares only the control clusters and
their flops' clocks changed, and no setting was changed for timing. The router left three
gcell edges over by one track, all with free tracks beside them (release
1.3: one), and detailed routing ended with no violation.

Setup slack by register group at the slow corner (``make slack-groups``
on each final DEF and slow SPEF) is listed below in ns. 136 ends are
under +0.5 ns, against 216 in release 1.3.

======================================= =========== ===========
Start and end                           Release 1.3 Release 1.4
======================================= =========== ===========
512x32 read, ``u_sram_cap1a``           +0.110      +0.282
512x32 read, ``u_sram_cap0a``           +0.240      +0.195
512x32 read, ``u_sram_cap1b``           +0.206      +0.233
512x32 read, ``u_sram_cap0b``           +0.345      +0.376
``u_regs/cfg_pivot_min`` to solver      +0.203      over +0.5
``u_solver/mul_a`` to ``product``       +0.215      +0.377
``u_regs/cfg_fstart`` to ``gen_inc2``   +0.432      +0.481
======================================= =========== ===========

The clock report (``make check-clocks``) gives the arrivals by group at
the slow corner below, in ns. The register file, the register port and
the solver each count their spare flops, 8, 4 and 12.

======================== =============== ======================= =======================
Group                    Pins, 1.3/1.4   Mean, 1.3/1.4           Skew, 1.3/1.4
======================== =============== ======================= =======================
clk_sample, always-on    495 / 495       2.278 / 2.172           0.238 / 0.248
u_solver_cg              1,034 / 1,046   2.324 / 2.151           0.093 / 0.072
u_corr_cg                596 / 596       2.327 / 2.171           0.100 / 0.061
u_regs/u_cg              278 / 286       2.376 / 2.349           0.057 / 0.032
u_capture/u_cg           161 / 161       2.334 / 2.261           0.057 / 0.055
u_gen_cg                 155 / 155       2.278 / 2.186           0.072 / 0.075
u_bist/u_cg              123 / 123       2.308 / 2.077           0.055 / 0.031
u_comp/u_taps_cg         96 / 96         2.283 / 2.328           0.057 / 0.011
SRAM clock pins          12 / 12         1.170 / 1.068           0.180 / 0.160
clk_ctrl                 84 / 88         2.318 / 2.132           0.019 / 0.071
======================== =============== ======================= =======================

The tree has 970 buffers and inverters against 904 in release 1.3, and sign-off's
clocks check reads a mean of 2.096 ns on ``clk_sample`` at the slow
corner (release 1.3: 2.219 ns), a skew of 0.302 ns (0.312 ns) and port
skew of 0.169 ns (0.092 ns), within its bar of 0.5 ns.

4. Power
========

The table below sums sign-off's instance power report by group (``make
power-groups``), release 1.3 on its rebuilt layout beside release 1.4,
both at 153.6 MHz on the workload at the typical corner.

==================================== ======= ========= ======= =========
Group                                Cells   1.3 (mW)  Cells   1.4 (mW)
==================================== ======= ========= ======= =========
Flops, compensator                   562     5.227     562     5.259
Flops, SRAM wrappers                 658     0.055     658     0.055
Flops, register file                 284     0.058     284     0.059
Flops, capture                       170     0.096     170     0.096
Flops, BIST controller               128     0.036     128     0.036
Flops, register port                 77      0.132     77      0.131
Flops, generator, correlator, solver 1,783   0.019     1,783   0.019
Flops, other                         12      0.026     12      0.026
Clock gates                          19      0.044     19      0.044
Clock tree buffers                   904     2.919     970     2.768
Compensator logic                    5,700   2.817     5,699   2.773
Other logic and buffers              27,111  1.225     27,506  1.259
SRAM macros                          6       0.001     6       0.001
Spare cells                          0       0.000     1,002   0.007
Total                                        12.657            12.533
==================================== ======= ========= ======= =========

The spares draw 0.007 mW, their leakage and the clock pins of the spare
flops, which stand behind the register file's and the solver's gates or
on the slow control clock. Clock power is 2.843 mW (release 1.3:
2.994 mW), lower with the shorter tree. The goal is at most 13.3 mW.

5. Timing
=========

Sign-off's worst slacks are listed below, in ns.

===== ======= ========= ========= ========= =========
Mode  Corner  Setup 1.3 Setup 1.4 Hold 1.3  Hold 1.4
===== ======= ========= ========= ========= =========
func  slow    +0.110    +0.195    +0.298    +0.167
func  typical +1.383    +1.430    +0.163    +0.092
func  fast    +1.650    +1.674    +0.083    +0.040
shift slow    +18.056   +18.182   +0.220    +0.167
shift typical +18.507   +18.568   +0.111    +0.092
shift fast    +18.762   +18.798   +0.053    +0.040
===== ======= ========= ========= ========= =========

The worst hold is the detector input ``det_data[10]`` into the capture
register at the fast corner, against the port's budget. ``make
check-grade-8138`` times the functional mode of the layout at 8.138 ns:

.. code-block:: text

   FIGURE grade_8138_func_slow_setup_ns 1.8227
   FIGURE grade_8138_func_slow_hold_ns 0.1657
   FIGURE grade_8138_func_fast_setup_ns 3.2664
   FIGURE grade_8138_func_fast_hold_ns 0.0393
   GRADE PASS the layout meets the functional constraints at 8.138 ns

The grade timing is now a script, ``scripts/grade_timing.sh``, with the
period as its argument, called by ``make check-grade-8138`` and by the
deliberate 5.0 ns case (``make test-grade-check``), which fails as before.
The final timing's own check of the parasitics passes the 811 open
outputs of spare cells, which have no net, and still fails on any other
driver without parasitics.

6. Sign-off
===========

The full run on the tree before the record passed every check but the
record, whose cell area had grown by 3% with the spares, and the listed
mutant row. The run with ``--record`` on the same layout then renewed
the figures of every check but the mutants, gate-level, RTL, DRC and LVS
checks, which had passed. No entry for the spares was needed in the
configuration. Lines of the full run are below.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  frozen       4 of 4 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 321 s
   PASS  power        4 of 4 items passed, 340 s
   OPEN  mutants      1 of 2 items passed, 388 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  ir           2 of 2 items passed, 388 s
   PASS  lvs          11 of 11 items passed, 522 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5.586e+05, recorded as 5.42e+05 (within 1.08e+04)

The release run of commit b99043a ended as below, with the record check
comparing every figure with ``runs/signoff.csv``. Every own check of
section 8 passed again in the release run, with the same lines.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 174 s
   PASS  power        4 of 4 items passed, 346 s
   OPEN  mutants      1 of 2 items passed, 394 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=12.533 period_ns=6.51 setup_slack_ns=0.19484 hold_slack_ns=0.040072 ...
   SIGNOFF OPEN iqcal (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

The goals check holds ``period_ns`` at 6.51 against at most 6.510 and
``power_mw`` at 12.533 against at most 13.3. Static IR drop is 0.18% on
VDD and 0.15% on VSS at the workload's power, fed at the straps' south
ends (release 1.3: 0.17% and 0.15%).

7. Frozen figures and abstract
==============================

The configuration keeps the ports, pin shapes, pin order and outline of
release 1.3, from its rebuilt final DEF, which equals the DEF of its
release run byte for byte. The frozen check passed with no change of any
of the four. Its figures of what was not kept, against release 1.3, are
listed below.

=============== ==========
Figure          Measured
=============== ==========
cells_added     2,796
cells_removed   1,334
cells_resized   1,880
cells_moved     29,859
nets_rerouted   37,648
=============== ==========

The cells added are the 1,002 spares and the repair and tree buffers of
the new layout. ``make check-lef`` compares the abstract with release
1.3's:

.. code-block:: text

   LEF PASS 2423 lines equal besides the antenna areas of 153 pins

8. Own checks
=============

The spares' own check (``make check-spares``) passed all 35 items on the
final DEF and failed 23 on the placed DEF with the 19 clusters under the
256x32 SRAMs removed (``make test-spares-check``). The floorplan and scan
check counts the 24 spare flops apart, and fails on a functional flop cut
out of its chain, on a spare flop renamed and on one of another cell.
The views check reads the list of spare cells against the netlist and
the settings, and fails on a list with a row missing, a changed cell, a
cell over an SRAM and a clock that is no port. Lines of the tree's run
are below.

.. code-block:: text

   SPARES PASS all 35 items
   PASS scan coverage 3668 of 3668 scan flops chained, 24 spare flops apart
   PASS spare cells 1002 cells, placed/wanted by kind: a21oi 69/69, buf 69/69, dff 24/24, inv 138/138, mux2 69/69, nand2 138/138, nor2 138/138, o21ai 69/69, tie 219/219, xor2 69/69
   SCAN 24 spare flops on no chain
   SCAN PASS 8 chains shift 3668 flops, every bit out after exactly its chain length
   VIEWS PASS spare list 1002 cells in 69 clusters, 12 control, 6 SRAMs clear
   SPARES FAIL 23 of 35 items

9. Not run or not checked
=========================

No spare was put to use, so no metal-only change has yet been routed on
this layout. The procedure in the integration notes (section 9.4) is a
plan until the next release carries it out. The kit's density rules were
not run. DRC and LVS treat the SRAMs as the kit's black boxes. The slow
and fast SPEF files are scaled from the kit's one RC rule set. Power
rests on the SRAMs' Liberty views and on activity from a run without cell
delays. No scan patterns were generated.
