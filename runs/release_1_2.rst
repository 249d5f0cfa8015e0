===============
Release 1.2 run
===============

1. Change
=========

Release 1.2 cuts the block's power in mission mode, which is streaming
with no calibration, register access or memory test, the testbench's
workload run. Function, latency, registers, ports, outline and pins are
those of release 1.1. Sixteen new clock gates stop the registers that
hold while the block streams: the BIST second stage and the read
register beside each SRAM, the BIST controller's input stage, the
capture unit, the register file with the shadow taps, and the active tap
set. The specification, section 16, gives each enable and why it is
safe. The layout is placed and routed anew from the RTL, with the pins
of release 1.1 held, a clock tree that gives each gate its own subtree
(run record *Release 1.2 clock tree run*), and the outline and floorplan
of release 1.1.

The release run was ``make signoff`` from a clean checkout of commit
8e0eea6, with the locked limits beside it. It rebuilt release 1.1 from its
commit for the frozen start, built release 1.2 from the tree, signed it
off with ``signoff/iqcal.toml`` and ran the project's own checks on its
database. It took 38 minutes on 15 CPUs, with release 1.1 built beside
the layout of release 1.2. The figures of its sign-off equal those of the
run with ``--record`` that wrote ``runs/signoff.csv`` before it, on the
same layout: the release run's final DEF equals that run's byte for byte.

2. Fold of release 1.1
======================

Release 1.1 was built as a patch on a copy of the tree. The patch was
applied to the tree itself, and the targets, configuration, pending row
and scripts that built the copy were retired. The nine files that the
patch changes (``design.json``, the interface document, the
specification, the reference model, ``iqc_comp.sv``, ``iqc_regs.sv``,
``iqcal.sv``, the testbench and the model's tests) were compared after
the fold with a checkout of commit 7ce10c8 to which the patch was
applied, and all nine were equal byte for byte. The testbench also
equals the locked one. The model's 52 tests and the ten deliberate
faults of the SAT flag now run on the tree in CI.

``make release-1.0`` and ``make release-1.1`` rebuild each release from
its commit in a checkout under ``build/releases``. The rebuilt release
1.1 final DEF and LEF were equal byte for byte to those of its release
run, and release 1.1's sign-off power check on the rebuilt layout gave
19.097 mW, as in its release run.

3. Review and tests of the gating
=================================

The gating plan was reviewed before the RTL changed, with the concrete
cases of reset and power-up, BIST entry and exit, a swap in the clock of
a write, and scan shift and capture. The design review, section 2, gives
its rows. Two changed the plan: the BIST controller's gate opens on the
BIST window alone, so no input port reaches a gate enable (Q4), and the
flop counts were corrected from synthesis (Q3).

The BIST exit hazard (P1) is covered three ways. Each SRAM wrapper
asserts in simulation that ``A_BIST_EN`` follows its source once the
block register has been seen. The extra testbench ``iqcal_bist_cal_tb``
runs a memory test of all six SRAMs through the BIST port and then a full
calibration checked against the reference model's case, runs BIST twice
around register traffic, starts from power-up with a calibration before
any BIST access, and requires a sample reset during a capture's wait to
leave the capture SRAMs as the memory test wrote them. Sign-off runs its
four runs beside the locked testbench, and ``make bench-bist-cal`` runs
them again with the power-up run also from a random two-state start.
``make test-bench-bist-cal`` applies two deliberate faults: a wrapper
gate enabled by ``bist_en`` alone, which three runs catch, and a capture
wait flag held through the reset, which the reset run catches.

Synthesis keeps all 19 gates and gives 30,904 cells against 31,382 for
release 1.1, since a register behind a gate needs no hold multiplexer.
The flops behind each new gate are listed below.

============================== ===== ===========================================
Gate                           Flops Enable
============================== ===== ===========================================
``u_sram_cap*.u_bist_cg``      77    BIST window, each of four
``u_sram_meas/norm.u_bist_cg`` 76    BIST window, each of two
``u_sram_*.u_read_cg``         32    ``read_q``, each of six
``u_bist.u_cg``                123   BIST window
``u_capture.u_cg``             161   capture activity
``u_regs.u_cg``                277   access, solver tap write, sample reset
``u_comp.u_taps_cg``           96    swap, sample reset
============================== ===== ===========================================

4. Power
========

Sign-off's power check reads the workload run's activity at the typical
corner. The table below sums its instance report by group
(``make power-groups``), for release 1.1 on its rebuilt layout and for
release 1.2, both from the release run.

==================================== ======= ========= ======= =========
Group                                Cells   1.1 (mW)  Cells   1.2 (mW)
==================================== ======= ========= ======= =========
Flops, compensator                   562     4.678     562     4.163
Flops, SRAM wrappers                 658     3.486     658     0.049
Flops, register file                 284     1.490     284     0.046
Flops, capture                       170     0.936     170     0.077
Flops, BIST controller               128     0.676     128     0.029
Flops, register port                 77      0.132     77      0.131
Flops, generator, correlator, solver 1,783   0.016     1,783   0.014
Flops, other                         12      0.028     12      0.022
Clock gates                          3       0.006     19      0.035
Clock tree buffers                   1,109   4.611     840     2.111
Compensator logic                    5,683   2.203     5,525   2.187
Other logic and buffers              25,467  0.835     24,822  0.829
SRAM macros                          6       0.001     6       0.001
Total                                        19.097            9.695
==================================== ======= ========= ======= =========

The sign-off figures are listed below.

======================= =========== ===========
Figure                  Release 1.1 Release 1.2
======================= =========== ===========
Power                   19.097 mW   9.695 mW
Clock power             4.617 mW    2.171 mW
Sequential power        11.441 mW   4.531 mW
Combinational power     3.038 mW    2.991 mW
Workload energy         1,350 nJ    686 nJ
======================= =========== ===========

The first routed trial, with the gates and the clock tree of release
1.1, gave 10.576 mW with 2.991 mW of clock power (``signoff run --only
power,slack,clocks`` on the tree at commit 26378a3). The tree of release
1.2 took a further 0.9 mW, mostly by fuller leaf clusters. The estimate
of the plan was 9.1 to 11.1 mW. The specification, section 16.5, gives
the reading of these figures.

5. Timing
=========

Sign-off's worst slacks of the two releases are listed below, in ns.

===== ======= ========= ========= ========= =========
Mode  Corner  Setup 1.1 Setup 1.2 Hold 1.1  Hold 1.2
===== ======= ========= ========= ========= =========
func  slow    +1.056    +1.530    n/a       +0.241
func  typical n/a       +2.981    n/a       +0.154
func  fast    n/a       +3.257    +0.063    +0.092
shift slow    n/a       +18.159   n/a       +0.261
shift typical n/a       +18.564   n/a       +0.135
shift fast    n/a       +18.782   +0.072    +0.065
===== ======= ========= ========= ========= =========

The figures of release 1.1 marked n/a were not kept in its record. The
setup margin at the slow corner rises by 0.47 ns, against the floor of
+0.9 ns, because repair after the tree and at global route now aims at
+1.0 ns and the SRAM clocks are advanced by 1.0 ns. The BIST controller's
gated registers arrived 0.13 ns late after routing, and their gate now
hangs one level higher on the tree. The layout has 89 hold buffers,
against 729 in release 1.1. The clock tree run record gives the latency
and skew of every group.

Read with the hand-off SDC, which has no driving cells, the shift mode's
hold at the fast corner on the reset pins was -0.010 ns after routing,
where sign-off, with the neighbours' drivers, read +0.030 ns. The ECO
stage now times the shift mode with the hand-off constraints, as the
timing ECO of release 1.1 did, and added one buffer:

.. code-block:: text

   FIGURE eco_before_shift_fast_hold_ns -0.0103
   FIGURE eco_after_shift_fast_hold_ns 0.0080
   FIGURE eco_cells_added 1
   FIGURE eco_nets_rerouted 2

Sign-off then reads +0.065 ns for that figure, and the views reading
+0.008 ns.

6. Frozen figures and abstract
==============================

The configuration keeps the ports, pin shapes, pin order and outline of
release 1.1, from its rebuilt final DEF. Placement and the netlist are
not kept, because release 1.2 is placed and routed anew. The frozen check
passed its four items in the release run, with no change of ports, pin
shapes, pin order or outline. Its figures of what was not kept are listed
below, against the release 1.1 layout.

=============== ==========
Figure          Measured
=============== ==========
cells_added     5,086
cells_removed   6,142
cells_resized   19,576
cells_moved     29,612
nets_rerouted   39,550
=============== ==========

The sixteen scan pins are held
at release 1.1's places by the floorplan script, and each chain starts
and ends at the flops nearest its pins. The chains hold 458 and 459
flops as before.

``make check-lef`` compares the abstract with release 1.1's:

.. code-block:: text

   LEF PASS 2423 lines equal besides the antenna areas of 117 pins

The antenna areas follow the wires behind each pin, which the new
routing changed. ``make test-lef-check`` requires a taller outline to
fail.

7. Sign-off
===========

The run with ``--record`` ended SIGNOFF OPEN with the one open check
listed in ``signoff/pending``. Lines of its report are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  frozen       4 of 4 items passed, 370 s
   PASS  clocks       16 of 16 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  lvs          11 of 11 items passed, 603 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  gatesim      24 of 24 items passed, 850 s
   PASS  rtl          7 of 7 items passed, 1176 s
   OPEN  mutants      1 of 2 items passed, 1409 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  goals        4 of 4 items passed, 0 s
           note: clock_power_mw = 2.1711, with no bound
   SIGNOFF OPEN iqcal (not signed off): 29 passed; open: mutants;
   not applicable: rebuilt, levels, faults, record

The bench check counts the twelve runs of the locked testbench and the
four of the BIST and calibration testbench. The goals check holds
``power_mw`` at 9.6949 against at most 12.0. The record check compared
nothing in this run, since it wrote the figures to ``runs/signoff.csv``,
which drops the rows of the retired release 1.1 configuration.

The release run of commit 8e0eea6 ended as below, with the record check
comparing every figure with ``runs/signoff.csv``. Its rebuilt release 1.1
final DEF and LEF were equal byte for byte to those of the earlier
rebuild, and its power check of release 1.1 gave 19.097 mW.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 190 s
   OPEN  mutants      1 of 2 items passed, 408 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=9.6949 period_ns=8.138 setup_slack_ns=1.5303 hold_slack_ns=0.065423 ...
   SIGNOFF OPEN iqcal (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

Every own check below passed again in the release run, with the same
lines.


8. Mutants
==========

The mutant draw follows the RTL, so the gated RTL drew other mutants than
release 1.1. It caught 22 of 30 with three others proved equivalent,
against a bar of 26, and the control-logic draw 20 of 20. One proved
equivalent lies in the new gating: the capture gate's enable held open
changes no register. Survivors 10, 19, 20 and 21 are the four of release
1.1 that change only state that reaches no output. Survivors 29 and 30
are the two saturation mutants that ``make mutant-equiv`` shows
equivalent. Two are new. Survivor 11 holds ``read_q`` of a capture SRAM
wrapper at 1, so the read register behind its gate also loads in clocks
with no read, but it is read only at the edge after a read has loaded
it. Survivor 25 takes the reset off the capture's wait flag, which still
clears at the first edge of a sample reset, because the reset holds the
start low and the delay count at 0, keeps the capture gate open through
the flag and lasts at least two edges behind its synchronizer. Neither
changes an output, so neither can be caught at the ports. The extra
testbench's reset run catches the stronger fault of a flag held through
the reset. The mutant row of ``signoff/pending`` gives the causes.

9. Own checks
=============

The project's own checks passed on the same database, as listed below.

.. code-block:: text

   check_floorplan: all checks pass in build/pnr/final.def
   measure_slices: all 168 slice registers within two rows of their scripted places in build/pnr/final.def
   COMP PASS every path of the 562 compensator registers meets setup at the slow corner, worst 1.586 ns
   XCHECK PASS no unknown control output in 499 sample and 162 control clocks after reset, 18 register accesses
   RULES PASS: 631524 SRAM enable, 15548 reset and 149936 divider checks
   RULES PASS divider: 22285 checks, 906 starts, 610 done pulses, 417 quotients, 190 overflows
   SCAN chains 8, flops 3668, mean 458.5, shortest 458, longest 459, largest deviation 0.1%
   SCAN PASS 8 chains shift 3668 flops, every bit out after exactly its chain length
   TM2 PASS no shape on TopMetal2 (14 layers) in iqcal
   CLOCK PASS mode func corner slow (and fast, and the shift mode at both)
   x      +test=bist_cal +case=cal_basic                passes
   x      +test=bist_cal +case=cal_second +seed=2       passes
   x      +test=powerup +case=cal_second:cal_basic      passes
   x      +test=bist_twice +case=cal_basic +seed=4      passes
   random +test=powerup +case=cal_second:cal_basic      passes
   mutant-equiv: both survivors equivalent, and a differing mutant is found
   VIEWS PASS abstract, sdc (func, shift), gds
   LEF PASS 2423 lines equal besides the antenna areas of 117 pins
   compare_lef rejects the taller outline
   clean          +test=sat  passes
   sat_mutant_*   +test=sat  caught: 10 of 10

The clock report gives the latency of every group at both corners. At
the slow corner the always-on registers of the sample clock arrive from
2.274 to 2.575 ns (mean 2.335 ns), the gated groups at means of 2.343 to
2.481 ns with spreads of 0.003 to 0.114 ns, the SRAM clock pins from
1.309 to 1.495 ns and the control clock from 2.216 to 2.289 ns.

10. Not run or not checked
==========================

The kit's density rules were not run, and metal fill is left to the chip.
DRC and LVS treat the SRAMs as the kit's black boxes. The slow and fast
SPEF files are scaled from the kit's one RC rule set. Power rests on the
SRAMs' Liberty views and on activity from a run without cell delays, so
glitch power is left out. No lockstep testbench of release 1.1 against
release 1.2 at the ports was built (design review, row Q27): the locked
testbench compares every port with the reference model in its twelve
runs. Scan capture patterns were not generated (row Q22). The gated
registers that are not exact, ``det_q`` and the BIST pins other than
``A_BIST_EN`` and ``A_BIST_MEN`` while the window is closed, make
``scan_out`` after functional operation differ from release 1.1 (row
Q23). Sign-off's gate-level check runs the locked testbench's
twelve runs on the synthesized and the final netlist, from three random
starts and from all ones. The extra testbench was not run on a netlist,
so the BIST exit from random starts, which the review proposed at gate
level, was run on the RTL only.
