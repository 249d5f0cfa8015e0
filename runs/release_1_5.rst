===============
Release 1.5 run
===============

1. Change
=========

Release 1.5 is release 1.4 with the CLEAR command (CTRL[5]) and the
revision 0x02 in ID[15:8], made on release 1.4's routed layout in the
metal and via layers alone. The RTL and testbench changes are the
patches ``eco/release_1_5_rtl.patch`` and ``eco/release_1_5_tb.patch``
on a copy of the tree. The layout change is the stage
``eco/clear_cmd.tcl``, which maps 23 gates onto release 1.4's spare
cells, connects them by query to release 1.4's nets and reroutes the
touched nets alone. It is written against release 1.4's netlist, since a
fresh synthesis of the patched RTL builds the changed cones anew
(specification, section 19.3).

The release run was ``make -j2 signoff`` from a clean checkout of commit
baa2975 with an empty HOME, with the locked limits beside it. It rebuilt
release 1.3 from commit e451a84, built and signed off release 1.4 with
its own checks, then built release 1.5 from release 1.4's routed database
and signed it off with ``signoff/iqcal_eco.toml`` and its own checks. It
took 59 minutes on 15 CPUs. The final DEFs of both releases equal byte for
byte those of the tree's runs from which sections 2 to 6 are taken.
Section 7 gives its result.

2. Gates and spares
===================

The gates were counted from release 1.4's netlist before any routing:
three for the CLEAR decode, two for the clock gate enable, two for each
of the six status registers that synthesis kept (DONE, ERROR and the
four error code bits, since ``errcode[3]``, never 1, was not removed in
release 1.4), and six for the read data bits 8 and 9. The design review
had estimated 20 to 25. Each gate went to the free spare of its kind
nearest to its loads in sum, mapped from the registers back to the
sources. The stage's table is listed below.

================ ====== ============================== ================== ======= ===========
Gate             Kind   Function                       Spare              Cluster To loads
                                                                                  (um)
================ ====== ============================== ================== ======= ===========
idle_write       nor2   CTRL write and not BUSY        spare_25_nor2_0    25      51.0
clear_n          nand2  not CLEAR                      spare_44_nand2_0   44      442.9 (2)
clear            inv    CLEAR                          spare_25_inv_0     25      1,197.7 (6)
gate_old_n       inv    not old GATE                   spare_47_inv_0     47      2.6
gate_enable      nand2  GATE or CLEAR                  spare_47_nand2_0   47      77.5
done_old_n       inv    not old D                      spare_44_inv_1     44      3.6
done_next        nor2   D and not CLEAR                spare_44_nor2_1    44      137.9
error_old_n      inv    not old D                      spare_44_inv_0     44      3.6
error_next       nor2   D and not CLEAR                spare_44_nor2_0    44      152.3
errcode0_old_n   inv    not old D                      spare_22_inv_1     22      3.6
errcode0_next    nor2   D and not CLEAR                spare_22_nor2_1    22      54.4
errcode1_old_n   inv    not old D                      spare_24_inv_1     24      3.6
errcode1_next    nor2   D and not CLEAR                spare_24_nor2_1    24      61.1
errcode2_old_n   inv    not old D                      spare_24_inv_0     24      3.6
errcode2_next    nor2   D and not CLEAR                spare_24_nor2_0    24      40.5
errcode3_old_n   inv    not old D                      spare_22_inv_0     22      3.6
errcode3_next    nor2   D and not CLEAR                spare_22_nor2_0    22      38.1
id_read_n        nand2  not (access and ID select)     spare_18_nand2_0   18      87.7 (2)
id_read          inv    access and ID select           spare_18_inv_0     18      93.2
rdata8_old_n     inv    not old D                      spare_32_inv_0     32      3.6
rdata8_next      nor2   D and not ID read              spare_32_nor2_0    32      16.4
rdata9_old_n     inv    not old D                      spare_32_inv_1     32      2.6
rdata9_next      nand2  D or ID read                   spare_32_nand2_1   32      36.2
================ ====== ============================== ================== ======= ===========

Distances are Manhattan, from the spare's centre to each load pin,
summed over the loads given in parentheses. The CLEAR inverter serves six
status registers between x = 783 and 1,092 um, about 200 um each. The
23 spares lie in 7 clusters (integration notes, section 9.3), and 760 of
783 spares stay free.

3. Routing change
=================

The stage destroyed the wires of the nets whose pins changed and routed
them again with the incremental global route and the detailed route on
Metal2 to Metal5. The detailed route took 0.9 s of wall time. The touched
nets are listed below.

===== ================================================================
Nets  Kind
===== ================================================================
23    Outputs of the new gates
9     D nets of the eight registers and the solver gate's GATE net,
      which lose their pin to the new gates
5     Nets that gain a load: the inverted CTRL write strobe, BUSY,
      ``port_wdata[5]``, the access strobe and the ID select
10    Tie nets that lose spare inputs
47    Total
===== ================================================================

The comparison of release 1.5's final DEF with release 1.4's (``make
check-eco-routes``) found 23 new nets, 24 with changed pins and no net
whose wiring moved alone, so the router moved no neighbour and no clock
net. The changed wiring lies on Metal1 to Metal5 and Via1 to Via4::

   ROUTES new 23, removed 0, pins changed 24, wiring moved only 0
   ROUTES rerouted 47, clock nets among them 0
   ROUTES layers and vias of the changed wiring: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX

The router's check and the antenna check were clean after the stage, so
no violation had to be mended with spares or another layer.

4. Timing of the new paths
==========================

The slack through the outputs of the 23 used spares is listed below by
mode and corner (``make clear-timing`` in the copy, each in a session of
its own on the extracted layout, with 5% OCV).

======= ======== ============ ===========
Mode    Corner   Setup (ns)   Hold (ns)
======= ======== ============ ===========
func    slow     +0.140       +0.827
func    typical  +2.715       +0.465
func    fast     +4.090       +0.278
shift   slow     +32.762      +0.827
shift   typical  +35.455      +0.465
shift   fast     +36.854      +0.278
======= ======== ============ ===========

The worst new path, and now the block's worst, runs from ``port_ack``
through the access logic and the CTRL write strobe of release 1.4, then
``spare_25_nor2_0``, ``spare_44_nand2_0`` and ``spare_47_nand2_0``, to the
GATE pin of the solver's clock gate. The gate is clocked at 0.75 ns on
the tree, against 2.15 ns at ``port_ack``, so the path has 1.4 ns less
than the period. The nand2 of cluster 44 drives the long net to the gate
with a slew of 0.93 ns at the slow corner. Release 1.4's worst path
(+0.195 ns, a 512x32 read) is unchanged.

5. Frozen figures and comparisons with release 1.4
==================================================

Sign-off's frozen check against release 1.4's final DEF passed with the
figures below, against the goals of the configuration.

=================== ======== =======
Figure              Goal     Run
=================== ======== =======
cells_added         0        0
cells_removed       0        0
cells_resized       0        0
cells_moved         0        0
nets_rerouted       60       47
=================== ======== =======

Ports, pins, pin order, outline and base layers were kept, with TopVia1
and TopMetal1 as held layers. The LEF equals release 1.4's line for line,
antenna areas included::

   LEF PASS 2423 lines equal besides the antenna areas of 0 pins

The mean clock arrivals of the views reading against release 1.4's are
listed below (``make check-eco-arrivals``). No clock net was rerouted,
and the arrivals differ by 1 ps at most.

=========== ======== =========== ===========
Clock       Corner   1.4 (ns)    1.5 (ns)
=========== ======== =========== ===========
clk_sample  slow     1.976       1.976
clk_sample  typical  1.235       1.235
clk_sample  fast     0.822       0.823
clk_ctrl    slow     1.961       1.962
clk_ctrl    typical  1.218       1.218
clk_ctrl    fast     0.817       0.817
=========== ======== =========== ===========

6. Layout
=========

The picture below shows the used spares in yellow and the new nets
between x = 760 and 1,700 um and y = 0 and 300 um (``make picture-eco``).

.. image:: eco_detail.png
   :width: 100%

7. Sign-off
===========

Both sign-offs ended SIGNOFF OPEN, each with 30 checks passed and the
mutant draw open and listed in ``signoff/pending``. The lines of release
1.5's are listed below::

   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

The figures of release 1.5 against release 1.4 are listed below.

=========================== ============ ============
Figure                      1.4          1.5
=========================== ============ ============
Setup, slow (ns)            +0.195       +0.140
Hold, fast (ns)             +0.040       +0.040
Power (mW)                  12.533       12.534
Clock power (mW)            2.843        2.843
Synthesized cells           33,204       32,570
Setup at 8.138 ns, slow     +1.823       +1.768
Compensator setup, slow     +0.642       +0.641
Placed cells                38,870       38,870
Coverage, lines / branches  99.1 / 98.8  99.1 / 98.9
Mutants, all / control      22/30, 20/20 22/30, 20/20
=========================== ============ ============

The synthesized cells of release 1.5 are those of the patched RTL, the
reference of the equivalence check, not of its layout, whose netlist is
release 1.4's with the 23 spares connected.

The project's own checks passed on release 1.5's database: the floorplan
and scan targets, the slice registers and compensator timing, the scan
shift through every chain, the four-state reset check, the internal rule
testbenches, the BIST and calibration testbench with its random power-up
run, the calibration length and ABORT window, TopMetal2, the clock
report, the reading of the hand-off views and its failing cases, the
timing at 8.138 ns, the slack through the used spares, the spares' check
(23 used in 7 clusters, each input functional, every free spare tied),
the equivalence of the layout netlist with the patched RTL and with its
synthesis, and release 1.4's netlist found different at
``reg_rdata[8]``. The patched testbench passed on the layout netlist and
failed on both faulty copies, the one without the clear term in the
clock gate's enable (run ``regport``) and the one with CLEAR acting while
busy (run ``calibrate``).

8. Not run
==========

No scan patterns were generated for the changed cones. The kit's density
rules were not run, and DRC and LVS take the SRAMs as the kit's black
boxes. SPEF at the slow and fast corners is scaled from the kit's one RC
rule set. No spare flop was used, so a metal-only change that stitches a
spare flop into a scan chain is still untried.

9. Hand-off reading
===================

The integration notes and README of release 1.5 take their figures from
the release run and from a second run made for them, the hand-off
reading: ``make -j2 signoff-eco picture-release`` from a clean checkout
of commit 3565680 with an empty HOME and the locked limits beside it.
That commit adds only the picture target to baa2975's design, flow and
checks. The run built release 1.4 and release 1.5 from the committed
files, signed release 1.5 off, ran ``make eco-checks`` and drew the
picture. It took 35 minutes on 15 CPUs and ended with exit 0. Its final
DEF of release 1.5 equals byte for byte that of the tree's run, and so
that of the release run, and the picture equals the committed one. Beside
it, in the same checkout, ``make release-1.2`` rebuilt release 1.2 from
commit 8e0eea6, and ``make check-views`` and ``make check-clocks`` ran in
release 1.2's checkout with its own make.

Sign-off ended as below, with the record check comparing every figure
with ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 268 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  ir           2 of 2 items passed, 460 s
   OPEN  mutants      1 of 2 items passed, 463 s
   PASS  lvs          11 of 11 items passed, 590 s
   PASS  drc          3 of 3 items passed, 1617 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN iqcal_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Its figures that the integration notes use beyond the release run's are
the worst slack of each mode and corner and the drop of each rail. Setup
is +0.140, +1.430 and +1.674 ns in the functional mode and +18.181,
+18.568 and +18.798 ns in the shift mode at the slow, typical and fast
corners, and hold +0.168, +0.092 and +0.040 ns in both modes, the last on
``det_data[10]``. The drop lines are::

   drop/VDD: 0.1845 % (at most 2), 2.21 mV at input4653 (11.01, 536.592)
   drop/VSS: 0.15483 % (at most 2), 1.86 mV at rebuffer5626 (54.35, 464.692)

Every own check of ``make eco-checks`` listed in section 7 passed
again. The views check of release 1.5 read the lines below, among others::

   VIEWS lef_size_um 2949.60 608.58 class BLOCK
   VIEWS mean_arrival slow clk_sample 1.976
   VIEWS mean_arrival typ clk_sample 1.235
   VIEWS mean_arrival fast clk_sample 0.823
   VIEWS sdc func setup slow 0.140 typ 1.312 fast 1.639
   VIEWS sdc func hold slow 0.073 typ 0.036 fast 0.006
   VIEWS sdc shift setup slow 18.147 typ 18.563 fast 18.796
   VIEWS PASS abstract
   VIEWS PASS sdc
   VIEWS PASS gds
   VIEWS PASS spare list 1002 cells in 69 clusters, 12 control, 6 SRAMs clear

The views check of release 1.2 in its checkout passed with the lines
below, among others, the same figures as its release run gave::

   VIEWS mean_arrival slow clk_sample 2.147
   VIEWS mean_arrival slow clk_ctrl 2.097
   VIEWS sdc func clock clk_sample 8.138 clk_ctrl 25.000
   VIEWS sdc func setup slow 1.530 typ 2.901 fast 3.238
   VIEWS sdc shift hold slow 0.126 typ 0.058 fast 0.008
   VIEWS PASS abstract
   VIEWS PASS sdc
   VIEWS PASS gds

The integration notes give the rest of both views checks' figures, the
interface slacks of each model and the clock report of each release.
The mutant draw was the one open check, as in the release run.

10. Arrival reading
===================

Section 4.1 of the integration notes gave two sets of clock arrivals for
``clk_sample`` whose reference it did not state: the views checks' mean
arrival (1.976 ns at the slow corner in release 1.5) and the clock
report's arrivals of the same registers (2.131 to 2.379 ns for the
always-on ones), so that the mean lay below every register that it is
the mean of. A reading was made to find what each figure counts from:
``make eco-clock-references release-1.2-clock-references`` from a clean
checkout of commit 1d7c3f7 with an empty HOME and the locked limits
beside it. That commit adds only the report (``scripts/clock_references.tcl``
and its targets) to 22cba0a. The run rebuilt release 1.4's and release
1.5's layouts and release 1.2 from the committed files, took 6 minutes on
15 CPUs and ended with exit 0. Release 1.5's final DEF and database and
both releases' written SDC and release 1.2's final DEF equal those of the
hand-off reading byte for byte.

For each release the report read the final layout with the SPEF of each
corner, in one session per corner and constraint file, under three
constraint files: the block's own (``constraints/iqcal_func.sdc``, with a
``sg13g2_buf_8`` driving each clock port), the copy without the
``set_driving_cell`` lines from which the views are written, and the
written functional SDC of the views. It gives the arrival at the clock
port, at the input of the tree's root buffer and at the registers of the
port budgets' mean (every rising-edge register, SRAMs, clock gates and
registers that drive a clock left out), each as the mean of the early,
the late and the midway arrivals, and the clock report's groups late and
midway. Release 1.5 at the slow corner read, among others::

   block constraints
   REFERENCE clk_sample slow  port           1    0.000    0.000    0.000   0.000-0.000 0.000-0.000 slew 0.101
   REFERENCE clk_sample slow  root_in        1    0.069    0.076    0.073   0.076-0.076 0.073-0.073 clkbuf_0_clk_sample/A
   REFERENCE clk_sample slow  registers   3607    1.992    2.201    2.096   2.062-2.379 1.963-2.265
   REFERENCE late clk_sample                495    2.131    2.379    2.172    0.247
   written SDC of the views
   REFERENCE clk_sample slow  port           1    0.000    0.000    0.000   0.000-0.000 0.000-0.000 slew 0.000
   REFERENCE clk_sample slow  root_in        1    0.006    0.006    0.006   0.006-0.006 0.006-0.006 clkbuf_0_clk_sample/A
   REFERENCE clk_sample slow  registers   3607    1.879    2.076    1.977   1.937-2.254 1.844-2.146
   REFERENCE clk_sample slow  mean_clock_arrival 1.977
   REFERENCE midway clk_sample              495    1.911    2.146    1.950

The columns are pins, then the means of the early, late and midway
arrivals, then the ranges of the late and the midway arrivals.

What the reading showed:

- The views checks' mean arrival counts from the block's clock pin with
  an ideal edge, since the views are written without driving cells, and
  is midway between each register's early and late arrival. The written
  SDC and the copy the views are written from give the same means,
  within 0.001 ns of the views checks' figures at every corner in both
  releases (1.977 against 1.976 ns at the slow corner in release 1.5,
  2.148 against 2.147 ns in release 1.2).
- The clock report reads the block's own constraints and reports the
  late arrival, so it counts from the input of the modelled chip driver.
  The timer puts the driver's delay, 0.067 ns at the slow corner, on the
  wire from the port to the root buffer (0.073 against 0.006 ns at the
  root's input), and the driver's slew of 0.101 ns slows the tree by a
  further 0.052 ns. The registers' mean moves by 0.119 ns from the
  driver and by 0.105 ns from midway to late, 1.977 to 2.201 ns. For
  ``clk_ctrl`` the steps are 0.070 and 0.102 ns, and in release 1.2
  0.118 and 0.114 ns for ``clk_sample`` and 0.071 and 0.109 ns for
  ``clk_ctrl``.
- Under the block's constraints the report's late groups equal the clock
  report's figures that the integration notes gave, in both releases.
  No figure was wrong. The mean lay below the registers only because the
  two figures count from different points and one is midway and the
  other late. Measured from the pin and midway, the registers of the
  mean lie between 1.844 and 2.146 ns, around their mean of 1.977 ns.

Section 4.1 of the integration notes now names the reference of each
table, gives the chip the views' mean arrival from the clock pin, and
lists the sinks from both references. README gives none of these figures
and is unchanged. The report stops with an error on a missing input and
on a constraint file that does not read cleanly; both were tried once
outside this run, on a missing DEF and on a file whose clock port does
not exist. Not read: the shift mode, whose written SDC refers its
budgets to the same registers (views check of the hand-off reading).
