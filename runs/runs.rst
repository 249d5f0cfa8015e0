=================
iqcal layout runs
=================

1. Runs
=======

Every run below is of the full design, from the netlist that synthesis
gave for the RTL of that moment. Slacks are
at the slow corner in the functional mode with 5% OCV and the clock
uncertainty, hold at both corners, all in ns. Overflow is the global
router's count of gcell edges over their capacity. Area is the standard
cell area over the core, SRAMs included.

The runs are listed below, newest last.

=================== ==== ============ ======== ======= ======= ======== ========= ===== ====== =================
Run                 TAPS Stage        Cells    WNS     TNS     Hold     Overflow  DRC   Util   Record
=================== ==== ============ ======== ======= ======= ======== ========= ===== ====== =================
first placement     6    placement    n/a      -5.168  -15.15  n/a      n/a       n/a   54.3%  first_placement
chains fixed        6    placement    38,087   +0.559  0.000   n/a      n/a       n/a   54.2%  first_placement
first route         6    final        41,044   +0.361  0.000   +0.093   0         0     56.5%  none
first route         4    placement    34,204   +0.560  0.000   n/a      n/a       n/a   54.0%  first_route
first route         4    clock tree   35,475   +1.082  0.000   +0.100   n/a       n/a   55.1%  first_route
first route         4    global route 35,842   +1.093  0.000   +0.100   0         n/a   55.2%  first_route
first route         4    final        35,842   +1.095  0.000   +0.075   0         0     55.2%  first_route
first sign-off      4    sign-off     35,842   +1.104  0.000   +0.036   0         0     55.2%  first_signoff
clean checkout      4    sign-off     35,842   +1.104  0.000   +0.036   0         0     55.2%  first_signoff
flow aligned        4    ECO          35,842   +1.104  0.000   +0.063   n/a       0     55.2%  flow_alignment
flow aligned        4    final        35,842   +1.104  0.000   +0.063   n/a       0     55.2%  flow_alignment
closure, d37d58e    4    sign-off     35,842   +1.104  0.000   +0.036   0         0     55.2%  closure
release, f245208    4    sign-off     35,842   +1.104  0.000   +0.036   0         0     55.2%  release_1_0
1.1 trial, 2cc4f15  4    sign-off     35,936   +1.056  0.000   +0.063   n/a       0     55.3%  release_1_1
1.1, 7ce10c8        4    SAT ECO      35,935   n/a     n/a     n/a      n/a       0     55.3%  release_1_1
1.1, 7ce10c8        4    ECO          35,936   +1.056  0.000   +0.032   n/a       0     55.3%  release_1_1
1.1, 7ce10c8        4    sign-off     35,936   +1.056  0.000   +0.063   n/a       0     55.3%  release_1_1
1.2 trial, 26378a3  4    sign-off     35,904   +1.077  0.000   +0.012   n/a       n/a   n/a    release_1_2
1.2 tree, old RTL   4    final        35,424   +1.258  0.000   +0.028   0         0     55.0%  release_1_2_clock_tree
1.2 tree, old RTL   4    sign-off     35,424   +1.259  0.000   +0.028   n/a       n/a   55.0%  release_1_2_clock_tree
1.2, gated RTL      4    clock tree   34,575   +1.531  0.000   +0.100   n/a       n/a   54.7%  release_1_2_clock_tree
1.2, gated RTL      4    global route 34,933   +1.594  0.000   +0.100   0         n/a   54.8%  release_1_2_clock_tree
1.2, gated RTL      4    final        34,933   +1.596  0.000   +0.030   0         0     54.8%  release_1_2_clock_tree
1.2, gated RTL      4    sign-off     34,933   +1.597  0.000   +0.030   n/a       n/a   54.8%  release_1_2_clock_tree
1.2, bisthold       4    final        34,879   +1.530  0.000   +0.030   0         0     54.9%  release_1_2_clock_tree
1.2, bisthold       4    sign-off     34,879   +1.530  0.000   +0.030   n/a       n/a   54.9%  release_1_2_clock_tree
1.2, hand-off ECO   4    ECO          34,880   +1.530  0.000   +0.008   n/a       0     54.9%  release_1_2
1.2, hand-off ECO   4    sign-off     34,880   +1.530  0.000   +0.065   0         0     54.9%  release_1_2
1.2, 8e0eea6        4    sign-off     34,880   +1.530  0.000   +0.065   0         0     54.9%  release_1_2
1.2 at 6.510 ns     4    final        34,880   -0.098  -0.389  n/a      n/a       n/a   54.9%  release_1_3
1.3, 1.2 flow       4    global route 37,536   -0.085  -5.569  +0.100   n/a       n/a   n/a    release_1_3
1.3, advance        4    placement    36,195   -0.789  -101.88 n/a      n/a       n/a   n/a    release_1_3
1.3, advance        4    clock tree   37,370   +0.043  0.000   +0.100   n/a       n/a   n/a    release_1_3
1.3, advance        4    global route 37,406   +0.129  0.000   +0.100   0         n/a   n/a    release_1_3
1.3, advance        4    final        37,409   +0.110  0.000   +0.081   0         0     55.9%  release_1_3
1.3, advance        4    sign-off     37,409   +0.110  0.000   +0.053   0         0     55.9%  release_1_3
1.3, margin 0.5     4    final        37,246   +0.106  0.000   +0.081   0         0     n/a    release_1_3
1.3, margin 0.5     4    sign-off     37,246   +0.107  0.000   +0.044   n/a       n/a   n/a    release_1_3
1.3, e451a84        4    sign-off     37,409   +0.110  0.000   +0.053   0         0     55.9%  release_1_3
1.4, 13 control     4    placement    36,195   -0.790  -101.70 n/a      n/a       n/a   n/a    release_1_4
1.4, 13 control     4    clock tree   37,507   +0.023  0.000   +0.100   n/a       n/a   n/a    release_1_4
1.4, 13 control     4    global route 37,523   +0.065  0.000   +0.100   n/a       n/a   n/a    release_1_4
1.4, 13 control     4    final        37,525   +0.024  0.000   +0.085   n/a       0     n/a    release_1_4
1.4, spares         4    placement    36,195   -0.790  -101.70 n/a      n/a       n/a   n/a    release_1_4
1.4, spares         4    clock tree   37,437   +0.139  0.000   +0.100   n/a       n/a   n/a    release_1_4
1.4, spares         4    global route 37,866   +0.185  0.000   +0.100   0         n/a   n/a    release_1_4
1.4, spares         4    final        37,868   +0.195  0.000   +0.040   0         0     56.9%  release_1_4
1.4, spares         4    sign-off     37,868   +0.195  0.000   +0.040   0         0     56.9%  release_1_4
1.4, b99043a        4    sign-off     37,868   +0.195  0.000   +0.040   0         0     56.9%  release_1_4
1.5, CLEAR          4    change       37,868   n/a     n/a     n/a      n/a       0     56.9%  release_1_5
1.5, CLEAR          4    final        37,868   +0.140  0.000   +0.039   n/a       0     56.9%  release_1_5
1.5, CLEAR          4    sign-off     37,868   +0.140  0.000   +0.040   0         0     56.9%  release_1_5
1.5, 3565680        4    sign-off     37,868   +0.140  0.000   +0.040   0         0     56.9%  release_1_5
1.6, reset          4    change       37,868   n/a     n/a     n/a      n/a       0     56.9%  release_1_6
1.6, reset          4    final        37,868   +0.140  0.000   +0.039   n/a       0     56.9%  release_1_6
1.6, reset          4    sign-off     37,868   +0.140  0.000   +0.040   0         0     56.9%  release_1_6
1.6, 1d685d6        4    sign-off     37,868   +0.140  0.000   +0.040   0         0     56.9%  release_1_6
1.7, reset          4    change       34,880   n/a     n/a     n/a      n/a       0     54.9%  release_1_7
1.7, reset          4    final        34,880   +1.530  0.000   +0.066   n/a       0     54.9%  release_1_7
1.7, reset          4    sign-off     34,880   +1.530  0.000   +0.067   0         0     54.9%  release_1_7
1.7, 0fcb76a        4    sign-off     34,880   +1.530  0.000   +0.067   0         0     54.9%  release_1_7
1.7, d96278f        4    sign-off     34,880   +1.530  0.000   +0.067   0         0     54.9%  release_1_7
=================== ==== ============ ======== ======= ======= ======== ========= ===== ====== =================

The release 1.1 rows start from the routed database of release 1.0. SAT
ECO is the functional edit and ECO the timing stage after it, whose hold
figure is the shift mode's at the fast corner read with the hand-off SDC.
The trial row is the first sign-off of release 1.1, with ``--record``, on
the tree of commit 2cc4f15. The release 1.2 rows are placed and routed
anew. Their sign-off rows ran the power, slack and electrical checks
alone, the gated one the clocks check as well. The old RTL rows are those
of the RTL with three gates under the release 1.2 clock tree. The
bisthold rows hang the BIST controller's gate higher on the tree and pad
at global route only the hold ends that miss, and their sign-off row ran
the clocks check too. The 1.2 trial is the gated RTL under the clock tree
of release 1.1, with sign-off's power, slack and clocks checks. The
hand-off ECO rows time the shift mode in the ECO stage with the hand-off
SDC, whose hold figure is the shift mode's at the fast corner read with
that SDC. Their sign-off row is the full run with ``--record``, and the
row of 8e0eea6 the release run from a clean checkout of that commit.

The release 1.3 rows run at 6.510 ns. The row of release 1.2 at
6.510 ns times its rebuilt final layout at the new period with ``make
slack-groups``. The 1.2 flow row is release 1.2's flow at the new period,
and the advance rows give synthesis the SRAM clock advance and raise it
to 1.2 ns. Their sign-off row is the full run, followed by the run with
``--record``. The margin 0.5 rows halve the repair margin, a trial that
was not kept, and their sign-off row ran the power and slack checks
alone. The row of e451a84 is the release run from a clean checkout of
that commit.

The release 1.4 rows count the design's own cells, with the 1,005 and
1,002 spare cells apart. The 13 control rows are the first layout with
spares, whose control clusters were later redrawn, and the spares rows
the built plan. Their sign-off row is the full run before the record,
and the row of b99043a the release run from a clean checkout of that
commit.

The release 1.5 rows start from the routed database of release 1.4. The
change row is the stage that connects 23 of its 1,002 spare cells, which
stay counted apart, and reroutes 47 nets, the final row the flow's timing
on the extracted layout, and the sign-off row the full run before the
record. The row of 3565680 is the hand-off reading, a full sign-off of
release 1.5 with its own checks from a clean checkout of that commit,
whose figures the integration notes give. The arrival reading of
1d7c3f7, which measured what the clock arrivals of releases 1.5 and 1.2
count from, made no layout of its own and has no row (run record
*Release 1.5 run*, section 10).

The release 1.6 rows start from the routed database of release 1.5. The
change row is the stage that moves six pins of the sample reset's
synchronizers between four nets and reroutes those nets, the final row
the flow's timing on the extracted layout, and the sign-off row the run
with ``--record``. The row of 1d685d6 is the release run, ``make
signoff`` from a clean checkout of that commit, which ran the sign-off
and the own checks of releases 1.4, 1.5 and 1.6.

The release 1.7 rows start from the routed database of release 1.2,
which ``make release-1.2`` rebuilds. The change row is the same stage as
release 1.6's, which moves six pins of the sample reset's synchronizers
between two nets and reroutes them, the final row the flow's timing on
the extracted layout at 8.138 ns, and the sign-off row the run with
``--record``. The row of 0fcb76a is the release run, ``make signoff``
from a clean checkout of that commit, which ran the sign-off and the own
checks of releases 1.4 to 1.7. The row of d96278f is ``make
signoff-release-1.7`` from a clean checkout of that commit, the first
with release 1.7's draw listed, which ended SIGNOFF OPEN.


2. Rebuilding the releases
==========================

The tree holds releases 1.4 to 1.7. ``make gds views`` builds release
1.4's layout and hand-off views in ``build/pnr``. Release 1.5's RTL and
testbench changes are the patches ``eco/release_1_5_*.patch``, which
``make eco-src`` applies to a copy of the tree in ``build/eco/src``.
``make eco-layout`` runs the copy's make, whose change stage
(``eco/clear_cmd.tcl``) starts from release 1.4's routed database and
writes release 1.5's layout and views to ``build/eco/pnr``, and ``make
eco-checks`` runs the project's own checks on that database. Release
1.6's patches ``eco/release_1_6_*.patch`` follow release 1.5's in a copy
in ``build/reset_eco/src`` (``make reset-eco-src``). ``make
reset-eco-layout`` runs that copy's make, whose change stage
(``eco/reset_sync.tcl``) starts from release 1.5's routed database and
writes release 1.6's layout and views to ``build/reset_eco/pnr``, and
``make reset-eco-checks`` runs the own checks on it.

Release 1.7 is made on release 1.2 with release 1.2's own make. ``make
release-1.7-src`` writes the files of release 1.2's commit to
``build/release_1_7/src`` and applies the patches
``eco/release_1_7_*.patch``: release 1.6's RTL and testbench changes on
release 1.2's files, a change stage in release 1.2's make and a target
that runs its rules bench on another RTL. ``make release-1.7-layout``
runs that make, whose change stage (``eco/reset_sync.tcl``, copied in)
starts from release 1.2's routed database and writes release 1.7's
layout and views to ``build/release_1_7/pnr``, and ``make
release-1.7-checks`` runs release 1.2's own checks on it with the
comparisons and reports of this tree.

Releases 1.0 to 1.3 are rebuilt from their own commits. ``make
release-1.0`` to ``make release-1.3`` check out the commit under
``build/releases/<version>/src`` and run that commit's make there, with a
``build`` folder of its own inside the checkout, on the goals listed
below. Release 1.1's make builds release 1.0 in the same checkout and
then applies the functional ECO of that commit to the routed layout. The
final DEF and LEF are then copied to ``build/releases/<version>/final.def``
and ``iqcal.lef``, the paths that a sign-off configuration names. A
release whose copies exist and whose checkout is at the same commit is
not built again.

======= ======== ======================================= ===================
Release Commit   Make goals                              Layout
======= ======== ======================================= ===================
1.0     f245208  ``gds views final-timing final-ir``     ``build/pnr``
1.1     7ce10c8  ``eco-layout``                          ``build/eco/pnr``
1.2     8e0eea6  ``views``                               ``build/pnr``
1.3     e451a84  ``views``                               ``build/pnr``
======= ======== ======================================= ===================

The goals of the older releases run in their checkouts on the CPUs given
by ``RELEASE_CPUS`` (3-8 by default) at the release's own thread count of
6, because the router repeats a layout byte for byte only at the thread
count of the release run. None of this tree's settings reach the
checkout's make. Release 1.3 took about five minutes on six CPUs, and its
final DEF and LEF equal those of its release run. Release 1.4's sign-off
takes release 1.3's final DEF as its frozen start, so ``make signoff``
builds release 1.3 first, then signs off release 1.4 and runs the
project's own checks on it, then signs off release 1.5 and runs ``make
eco-checks``, then runs release 1.6's sign-off and ``make
reset-eco-checks``, then builds release 1.2 and runs release 1.7's
sign-off and ``make release-1.7-checks``. ``make power-groups`` runs release 1.3's own power
check in its checkout and sets its power by group beside the tree's.

3. The test command
===================

``make ci``, which CI runs through ``.ci/run``, runs the reference
model's tests, ``signoff run --only lock,design,bench,coverage,mutants``,
the proof of the two equivalent mutants, the layout flow through
placement with its spare cells and the floorplan and scan check, the
equivalence of the placed netlist to the RTL, ``signoff run --early`` on
the placed DEF and the tests of the project's own checks. Among them are
the deliberate faults of the BIST and calibration testbench and of the
calibration timing testbench, the spares' check on a placed layout
without a region's spares and with spares used wrongly, and the scan
checks on a flop cut out of its chain. It then requires each of the ten
deliberate faults of the SAT flag to fail the testbench (``make
test-sat-mutants``), runs ``signoff run --only lock,design,bench`` on
release 1.5's patched copy and requires each of four deliberate faults of
the CLEAR command to fail the patched testbench (``make
test-clear-faults``). It runs the same sign-off checks on release 1.6's
patched copy, and requires release 1.6's rules bench to fail on release
1.5's RTL at the front end's completion term (``make
test-reset-edge-check``). It runs the same sign-off checks on release
1.7's copy and requires release 1.7's rules bench to fail on release
1.2's RTL in the same way (``make test-release-1.2-edge-check``); both
copies of release 1.7 are taken from release 1.2's commit with git. ``make slack-groups`` lists the setup slack of a
routed layout by register group. ``make eco-clock-references`` and ``make
release-1.2-clock-references`` report the clock arrivals of release 1.5's
and release 1.2's final layouts from the clock pin and from the modelled
chip driver's input, early, late and midway, at every corner (``make
clock-references`` for the tree's layout). A stage is redone only when
the content of its inputs changes.
