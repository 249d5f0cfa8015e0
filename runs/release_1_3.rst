===============
Release 1.3 run
===============

1. Change
=========

Release 1.3 is the 153.6 MHz speed grade of release 1.2: ``clk_sample``
at 6.510 ns in place of 8.138 ns. Function, registers, ports, latency,
outline, pins, floorplan, clock gates and scan chains are those of
release 1.2, and the RTL is unchanged. ``design.json`` gives 6.510 ns as
both period and target, so sign-off runs every bench, gate-level run and
power activity at the new period, and the project's own benches take it
from the same file. The port budgets stay in ns, and every crossing,
lockup and reset bound is the sample period, set once in the functional
SDC.

The release run was ``make signoff`` from a clean checkout of commit
e451a84 with an empty HOME, with the locked limits beside it. It rebuilt
release 1.2 from commit 8e0eea6 for the frozen start, built release 1.3
from the tree, signed it off with ``signoff/iqcal.toml`` and ran the
project's own checks on its database. It took 30 minutes on 15 CPUs.
Its final DEF equals byte for byte that of the runs in sections 3 to 9,
and its rebuilt release 1.2 final DEF and LEF equal those of release
1.2's own release run. Section 7 gives its result.

2. Where the period was lost
============================

Release 1.2's layout timed at 6.510 ns (``make slack-groups`` on its
rebuilt final DEF and slow SPEF) has 13 failing ends, totalling
-0.389 ns, and 323 more under +0.3 ns. The worst groups are listed
below, with the same groups on the release 1.3 layout, in ns at the slow
corner.

======================================= =========== ===========
Start and end                           Release 1.2 Release 1.3
======================================= =========== ===========
``u_gen/level_q`` to ``out_i_q``        -0.098      over +1.2
``u_corr/phase2`` to itself             -0.071      +0.807
``u_regs/cfg_beat`` to ``gen_inc2``     -0.049      over +1.2
``u_comp/in_q_q`` to ``prod_q``         -0.042      over +1.2
``u_corr/accum`` to itself              -0.038      +0.732
``u_comp/in_sel_q`` to ``prod_q``       -0.029      +0.577
``u_regs/cfg_fstep`` to ``inc_k``       -0.026      over +1.2
512x32 read, ``u_sram_cap1a``           +0.013      +0.110
======================================= =========== ===========

Release 1.2 was synthesized, placed and repaired for 8.138 ns, and repair
stopped at +1.0 ns. Each of these paths is one register stage of
arithmetic or a configuration register into one, which synthesis had
built small because it met 8.138 ns with room. None is slow for what it
does once synthesis aims at the real period, so no pipeline stage and no
RTL change was needed, and the calibration length stays as the interface
document gives it (section 2.4). The generator's 24-bit phase add, for
instance, is still a ripple chain of nand pairs in release 1.3, 5.3 ns
from clock to data with the clock-to-output, and meets 6.510 ns with
+0.6 ns, so synthesis had no cause for a faster adder.

3. Fixes
========

The first run at 6.510 ns kept release 1.2's flow. Synthesis reported the
SRAM reads 0.67 ns short at ideal clocks and, since a path missed by far,
relaxed the whole sample clock (its FLOW-042 note, tools notes). The tree
then left the 512x32 reads at -0.085 ns at global route, with 402 ends
under the repair margin. Two changes followed, and one run closed:

- Synthesis is given the SRAM clock advance as a negative latency on the
  macros' clock pins. It then aims at the whole period and misses by
  0.06 ns by its own layout estimate, which placement repair takes.
- The SRAM clock advance is 1.2 ns, up from 1.0 ns (design review, row
  3.S1).

The runs are listed below, slacks in ns at the slow corner.

============================ ======== ======== ======== ======== ======
Run                          Place    Tree     Global   Final    Cells
============================ ======== ======== ======== ======== ======
1.2 flow at 6.510 ns         -0.789   -0.105   -0.085   not run  37,536
Advance in synthesis, 1.2 ns -0.789   +0.043   +0.129   +0.110   37,409
============================ ======== ======== ======== ======== ======

Placement is timed with ideal clocks, so the SRAM reads miss there by the
advance that the tree gives them later. The final layout routed with no
router violation, no antenna violation and one gcell edge over its
adjusted capacity by one track, which has free tracks. It holds 37,409
cells, 125 of them hold buffers (release 1.2: 89), at a utilization of
55.9%.

A trial with the repair margin halved to 0.5 ns (``SETUP_SLACK_MARGIN``,
same tree) gave 12.561 mW and +0.106 ns setup, against 12.657 mW and
+0.110 ns with 1.0 ns (``signoff run --only power,slack``). The 0.1 mW
did not justify the thinner margin, and the setting stays at 1.0 ns.

4. SRAM advance and clock tree
==============================

The read slacks at the slow corner, with release 1.2's layout at the new
period for reference, are listed below in ns.

============== ====== ============================= ===============
SRAM           Size   Release 1.2 layout, 6.510 ns  Release 1.3
============== ====== ============================= ===============
u_sram_cap1a   512x32 +0.013                        +0.110
u_sram_cap1b   512x32 +0.103                        +0.206
u_sram_cap0a   512x32 +0.035                        +0.240
u_sram_cap0b   512x32 +0.129                        +0.345
u_sram_meas    256x32 +0.221                        +0.462
u_sram_norm    256x32 +0.120                        +0.666
============== ====== ============================= ===============

The taps aim 1.2 ns ahead of the mean arrival of the registers that each
SRAM's pins are driven by. The SRAM clock pins arrive at 1.079 to
1.259 ns at the slow corner, against an always-on register mean of
2.278 ns, so the realized advance is 1.02 to 1.20 ns. The paths into the
SRAMs lose the advance. The tightest is the BIST block flag into the
memory enables along the row, +0.630 ns at ``u_sram_cap0a``.

The clock report (``make check-clocks``) gives the arrival of every group
at the slow corner as below, in ns.

======================== ====== ====== ====== ============ ============
Group                    Pins   Min    Max    Mean         Skew
======================== ====== ====== ====== ============ ============
clk_sample, always-on    495    2.215  2.452  2.278        0.238
u_solver_cg              1,034  2.271  2.365  2.324        0.093
u_corr_cg                596    2.290  2.390  2.327        0.100
u_regs/u_cg              278    2.334  2.392  2.376        0.057
u_capture/u_cg           161    2.312  2.369  2.334        0.057
u_gen_cg                 155    2.240  2.313  2.278        0.072
u_bist/u_cg              123    2.271  2.325  2.308        0.055
u_comp/u_taps_cg         96     2.253  2.310  2.283        0.057
SRAM BIST stages (6)     76-77  2.268  2.542  2.303-2.444  0.013-0.130
SRAM read registers (6)  32     2.331  2.432  2.358-2.431  0.002-0.053
SRAM clock pins          12     1.079  1.259  1.170        0.180
Gates                    19     0.901  1.880  1.560        0.979
clk_ctrl                 84     2.303  2.322  2.318        0.019
======================== ====== ====== ====== ============ ============

Every register of the sample clock arrives between 2.215 and 2.542 ns,
a spread of 0.33 ns, with 904 tree buffers (release 1.2: 840). Sign-off's
clocks check reads a mean of 2.219 ns, a skew of 0.312 ns and port skew
of 0.092 ns on ``clk_sample``. The mean insertion delay stays above the
advance plus the tap's own delay by about 0.7 ns.

5. Power
========

Sign-off's power check reads the workload's activity at the typical
corner, now at 153.6 MHz. The table below sums its instance report by
group (``make power-groups``), release 1.2 at 122.88 MHz on its rebuilt
layout beside release 1.3.

==================================== ======= ========= ======= =========
Group                                Cells   1.2 (mW)  Cells   1.3 (mW)
==================================== ======= ========= ======= =========
Flops, compensator                   562     4.163     562     5.227
Flops, SRAM wrappers                 658     0.049     658     0.055
Flops, register file                 284     0.046     284     0.058
Flops, capture                       170     0.077     170     0.096
Flops, BIST controller               128     0.029     128     0.036
Flops, register port                 77      0.131     77      0.132
Flops, generator, correlator, solver 1,783   0.014     1,783   0.019
Flops, other                         12      0.022     12      0.026
Clock gates                          19      0.035     19      0.044
Clock tree buffers                   840     2.111     904     2.919
Compensator logic                    5,525   2.187     5,700   2.817
Other logic and buffers              24,822  0.829     27,111  1.225
SRAM macros                          6       0.001     6       0.001
Total                                        9.695             12.657
==================================== ======= ========= ======= =========

Release 1.2 scaled by frequency gives 12.12 mW. The flops follow the
frequency (compensator 1.256 times). The rest, 0.54 mW, is the faster
grade's own cost: 64 more tree buffers, 175 more cells in the compensator
and 2,289 more elsewhere, mostly repair buffers and larger cells. The
goal is at most 13.3 mW. Clock power is 2.994 mW (release 1.2: 2.171).

6. Timing
=========

Sign-off's worst slacks are listed below, in ns.

===== ======= ========= ========= ========= =========
Mode  Corner  Setup 1.2 Setup 1.3 Hold 1.2  Hold 1.3
===== ======= ========= ========= ========= =========
func  slow    +1.530    +0.110    +0.241    +0.298
func  typical +2.981    +1.383    +0.154    +0.163
func  fast    +3.257    +1.650    +0.092    +0.083
shift slow    +18.159   +18.056   +0.261    +0.220
shift typical +18.564   +18.507   +0.135    +0.111
shift fast    +18.782   +18.762   +0.065    +0.053
===== ======= ========= ========= ========= =========

``make check-grade-8138`` times the functional mode of the release 1.3
layout at 8.138 ns with the same SPEF, the period being the only change.
Every setup check and bound loosens, and hold does not depend on the
period:

.. code-block:: text

   FIGURE grade_8138_func_slow_setup_ns 1.7377
   FIGURE grade_8138_func_slow_hold_ns 0.2959
   FIGURE grade_8138_func_fast_setup_ns 3.2674
   FIGURE grade_8138_func_fast_hold_ns 0.0823
   GRADE PASS the layout meets the functional constraints at 8.138 ns

The same target at 5.0 ns fails with -1.400 ns at the slow corner
(``make test-grade-check``). Read with the hand-off SDC, the views give
+0.110 ns setup at slow and +0.050 ns hold at fast in the functional
mode, and +0.012 ns hold at fast in the shift mode, on the reset pins as
before. The ECO stage, which times the shift mode with the hand-off SDC,
took that figure from -0.035 to +0.012 ns with two buffers.

7. Sign-off
===========

The full run before the record ended with every check passing but the
record, whose figures had moved with the period, and the listed mutant
row. The run with ``--record`` on the same layout then renewed the
figures of every check but the mutants, gate-level, RTL, DRC and LVS
checks, which had passed. Lines of the full run are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  frozen       4 of 4 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 244 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  power        4 of 4 items passed, 428 s
   OPEN  mutants      1 of 2 items passed, 481 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  ir           2 of 2 items passed, 492 s
   PASS  lvs          11 of 11 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1685 s

The release run of commit e451a84 ended as below, with the record check
comparing every figure with ``runs/signoff.csv``. Every own check of
section 9 passed again in the release run, with the same lines.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 172 s
   PASS  power        4 of 4 items passed, 374 s
   OPEN  mutants      1 of 2 items passed, 398 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=12.657 period_ns=6.51 setup_slack_ns=0.10977 hold_slack_ns=0.052894 ...
   SIGNOFF OPEN iqcal (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

The goals check holds ``period_ns`` at 6.51 against at most 6.510 and
``power_mw`` at 12.657 against at most 13.3. Static IR drop is 0.17% on
VDD and 0.15% on VSS at the workload's power, fed at the straps' south
ends (release 1.2: 0.12% and 0.11%).

8. Frozen figures and abstract
==============================

The configuration keeps the ports, pin shapes, pin order and outline of
release 1.2, from its rebuilt final DEF, which equals the DEF of its
release run byte for byte. The frozen check passed with no change of any
of the four. Its figures of what was not kept, against release 1.2, are
listed below.

=============== ==========
Figure          Measured
=============== ==========
cells_added     8,447
cells_removed   5,919
cells_resized   21,383
cells_moved     28,772
nets_rerouted   40,729
=============== ==========

``make check-lef`` compares the abstract with release 1.2's:

.. code-block:: text

   LEF PASS 2423 lines equal besides the antenna areas of 135 pins

9. Mutants and own checks
=========================

The RTL is that of release 1.2, and the draw gave the same 22 of 30 with
three others proved equivalent, against a bar of 26, and 20 of 20 in
control logic. The row in ``signoff/pending`` gives each survivor's
cause, unchanged.

The own checks passed on the same database. The new calibration timing
testbench (``make bench-cal-timing``, design review row 3.S4) measured
every length equal to the interface document's formula, 38,668 clocks
for 4 points at a capture delay of 2,061, and found an ABORT ignored in
each of the last ten clocks and taken in the clock before them. Its two
deliberate faults, a solver one clock longer and the window one clock
early, each fail it. Lines of the run are below.

.. code-block:: text

   check_floorplan: all checks pass in build/pnr/final.def
   measure_slices: all 168 slice registers within two rows of their scripted places in build/pnr/final.def
   COMP PASS every path of the 562 compensator registers meets setup at the slow corner, worst 0.577 ns
   XCHECK PASS no unknown control output in 609 sample and 158 control clocks after reset, 18 register accesses
   RULES PASS divider: 22285 checks, 906 starts, 610 done pulses, 417 quotients, 190 overflows
   SCAN PASS 8 chains shift 3668 flops, every bit out after exactly its chain length
   TM2 PASS no shape on TopMetal2 (14 layers) in iqcal
   CLOCK PASS mode func corner slow (and fast, and the shift mode at both)
   length: points  4, delay 2061: START at edge 344, BUSY falls at edge 39012, 38668 clocks, formula 38668 (cal_basic)
   length: points 32, delay 2061: START at edge 165786, BUSY falls at edge 443294, 277508 clocks, formula 277508 (cal_basic with 32 points)
   mutant-equiv: both survivors equivalent, and a differing mutant is found
   VIEWS PASS abstract, sdc (func, shift), gds
   clean          +test=sat  passes
   sat_mutant_*   +test=sat  caught: 10 of 10

10. Not run or not checked
==========================

The kit's density rules were not run. DRC and LVS treat the SRAMs as the
kit's black boxes. The slow and fast SPEF files are scaled from the kit's
one RC rule set. Power rests on the SRAMs' Liberty views and on activity
from a run without cell delays. The SRAM read slack rests on the SRAMs'
Liberty at the slow corner, 6.38 to 6.52 ns for a 512x32 read, which
leaves the grade +0.110 ns. No lockstep testbench of release 1.2 against
release 1.3 was built; the RTL is the same, and the locked testbench
compares every port with the reference model. The 8.138 ns timing is the
flow's timer on the final SPEF, not a sign-off run. Scan capture patterns
were not generated.

The calibration timing testbench also ran at ``TAPS`` = 5 and 6 on
scratch copies. At 5 the solver restarts the forward pass's spare
division on the divider's last edge and takes its stale quotient, so the
taps are wrong and the calibration ends 33 clocks early. The released
``TAPS`` is 4, where this cannot happen, and the specification, section
8, states the limit.
