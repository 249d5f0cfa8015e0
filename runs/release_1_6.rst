===============
Release 1.6 run
===============

1. Change
=========

Release 1.6 is release 1.5 with the sample reset asserted as well as
released through its two synchronizers, made on release 1.5's routed
layout in the metal and via layers alone. The RTL and testbench changes
are the patches ``eco/release_1_6_rtl.patch`` and
``eco/release_1_6_tb.patch``, which make applies after release 1.5's to
a copy of the tree in ``build/reset_eco/src``. The layout change is the
stage ``eco/reset_sync.tcl``.

In release 1.5 a sample reset that fell alone in the setup window of a
``clk_ctrl`` edge cleared the front end's acknowledge synchronizer and
request at once through ``u_sample_rst_ctrl_sync``, whose flops the pin
cleared. The set term of ``reg_ack`` and the load enable of
``reg_rdata``, ``complete = port_req && ack_sync``, then changed between
``clk_ctrl`` edges, so ``reg_ack`` could go metastable and a read be
acknowledged with a mix of two reads' data. Zero-delay simulation
resolves the event at the clock edge and static timing bounds only the
reset wire, so neither showed it.

The mend reaches wherever the assertion of a reset at once could reach,
through logic, a register that it does not clear and whose value leaves
the block. The sample reset reached three: the front end's ``reg_ack``
and ``reg_rdata`` (the case above), the register file's read data
``port_rdata``, whose load strobe ``access = req_sync && !port_ack`` and
data are cleared at once, so that a read under the acknowledge could be
reloaded mixed in the edge's window, and the compensator's products,
whose tap select is cleared at once. Both synchronizers of the sample
reset therefore take the pin on their first flop's D and have no clear,
so its registers change only in the clock after an edge. The control
reset also reaches ``reg_rdata`` and the holding registers through the
request, but it clears ``reg_ack`` at once with the request, so the read
data that it may leave mixed is never acknowledged, and the holding
registers reload only values that the master holds under its request.
It stays asserted at once, so that ``reg_ack`` falls with it.

2. Layout change
================

In each of the two synchronizers the stage finds both flops by name,
checks that the first flop's D is a constant high net, traced back
through buffers and inverters to a tie cell, and that both RESET_B pins
share one net, traced back through buffers to the port ``rst_sample_n``.
It then moves three pins:

================================== ======= ======== ========
Flop                               Pin     Before   After
================================== ======= ======== ========
``u_sample_rst_sync/meta``         D       net163   net7021
``u_sample_rst_sync/meta``         RESET_B net7021  net163
``u_sample_rst_sync/sync``         RESET_B net7021  net163
``u_sample_rst_ctrl_sync/meta``    D       net464   net4621
``u_sample_rst_ctrl_sync/meta``    RESET_B net4621  net464
``u_sample_rst_ctrl_sync/sync``    RESET_B net4621  net464
================================== ======= ======== ========

net7021 and net4621 carry ``rst_sample_n`` from its input buffer, and
net163 and net464 are constant high nets that also tie the RESET_B pins
of registers without a reset. Each net keeps its number of loads. The
wires of the four nets alone were destroyed and routed again by the
incremental global route and the detailed route. The stage reported no
router or antenna violation and no cell added, removed or changed. The
picture below shows the part of release 1.6 with the four flops in
yellow and the four nets (``make picture-reset-eco``).

.. figure:: reset_eco_detail.png
   :width: 90%

   x = 1,380 to 1,620 um, y = 0 to 180 um: the synchronizers' flops
   beside the reset and clock pins, and the rerouted nets. The constant
   high nets run on beyond the picture to the registers that they tie.

``make check-reset-eco-routes`` compared the final DEFs of releases 1.5
and 1.6::

   ROUTES nets 38474 before, 38474 after
   ROUTES new 0, removed 0, pins changed 4, wiring moved only 0
   ROUTES rerouted 4, clock nets among them 0

The mean clock arrivals at every corner equal release 1.5's to the
picosecond (``make check-reset-eco-arrivals``), and the abstract equals
release 1.5's with no antenna area changed (``make check-reset-eco-lef``:
``LEF PASS 2423 lines equal besides the antenna areas of 0 pins``).

3. Paths through the cleared registers
======================================

Sign-off times the reset as recovery and removal at the clear pins and
stops there. The report ``eco/reset_timing.tcl`` (``make reset-timing``)
also follows the clear arcs to Q, from each synchronizer's second flop,
with the functional constraints and the final SPEF, at each corner in a
session of its own. Endpoints on the other clock are crossings into its
synchronizers and are left out. A data pin of a register that the reset
clears takes nothing while the reset holds it. The rest, registers and
clock gates that the reset does not clear, are listed with their slack.

The report's figures are listed below (release run, section 5). Slacks are the
worst over the endpoints that the reset does not clear; "late" counts
those that miss the first edge, and the sample clock's are judged at the
second.

======= ========== ========= ========== ====== ============ ============
Corner  Clock      Cleared   Not        Late   Worst at the Judged
                   registers cleared           first edge
======= ========== ========= ========== ====== ============ ============
slow    clk_sample 1,497     1,276      689    -3.104 ns    +3.406 ns
slow    clk_ctrl   3         78         0      +20.809 ns   +20.809 ns
fast    clk_sample 1,497     1,276      0      +0.197 ns    +6.707 ns
fast    clk_ctrl   3         78         0      +22.857 ns   +22.857 ns
======= ========== ========= ========== ====== ============ ============

Hold through the cleared registers is met at both corners, +0.369 ns
(slow) and +0.098 ns (fast) at the sample clock and +0.539 and
+0.185 ns at the control clock. The worst first-edge path at the slow
corner ends at the GATE pin of the solver's clock gate, through
``port_ack``'s clear, the access strobe and the CLEAR gates of release
1.5.

At the slow corner the sample reset leaves its synchronizer 0.34 ns after
the flop's clock edge and passes the scan bypass mux and a tree of
buffers, which repair built for a recovery bound of one period: the clear
reaches the register file's handshake flops 3.34 ns after the edge, past
eleven buffers, the active tap set up to 3.71 ns after and the last
register 3.97 ns after. The paths on from the cleared registers then miss
the next edge by up to 3.10 ns, at 689 of 1,276 endpoints: the
compensator's products, the solver's data path, the correlator, the
capture data, ``bist_rdata``, ``port_rdata`` and the clock gates of the
register file, the capture and the solver. Each meets the second edge with
3.41 ns to spare, as the specification, section 9, states. At the fast
corner every path meets the first edge. The front end's paths on
``clk_ctrl`` meet their next edge with 20.8 ns to spare.

Of the late endpoints two leave the block in a value that counts. The
compensator's products taken at the first edge after the domain enters
reset may mix the active and identity sets, so one output sample is
undefined, as section 9 now says; release 1.5 had the same at whichever
edge the reset fell near, at every corner. ``port_rdata`` is late
through its load strobe. The strobe stays low while the clear passes
when ``req_sync``'s clear reaches it before ``port_ack``'s, so that read
data under an acknowledge is never reloaded. Both flops hang on one net
of the reset tree (``fanout7966``), and from there ``port_ack``'s leg
has a buffer more. The report checks the order with the late leg of
``req_sync`` against the early leg of ``port_ack``: a margin of 0.096 ns
at the slow corner and 0.040 ns at the fast. In an access that the
reset withdraws the strobe is high and falls as the clear passes, so
``port_rdata`` may load a mixed value, but ``port_ack`` is held clear and
never rises for it.

With the sample clock cut to 4 ns the report fails (``make
test-reset-timing``): ``RESET FAIL slow setup clk_sample slack -1.6141 ns
into a register or gate that the reset does not clear``. Its access
margin part was not seen to fail on a bad input.

4. Testbenches
==============

The patched sign-off bench classes each transfer of the run
``reset_sample`` by the ``clk_ctrl`` edge at which ``reg_ack`` rose,
against models of the two edges at which each domain takes the reset:
before the first edge that samples the pin low, at it, at the second,
which takes the reset, and after the front end lets the reset go. Reads
in the first three classes must return the whole value from before the
reset and writes must be cleared by it; later ones must be carried out
after it; ``reg_ack`` must rise only in the time step of a ``clk_ctrl``
edge and never while the front end holds the reset. Six requests held
over the reset around their acknowledge, and six sample resets while a
non-identity tap set streams, with the output checked at every clock
but the one undefined sample, complete the run. On release 1.5's RTL
the run fails: two classes are never reached and a START is repeated.

The rules bench gains an edge rule: ``sample_rst_n``, ``u_regs.access``,
``u_comp.in_sel_q`` and ``u_comp.active_taps`` change only in the time
step of a rising edge of ``clk_sample``, and ``sample_rst_ctrl_n`` and
``u_regport.complete`` only in that of ``clk_ctrl``, the latter outside
the control reset. Sample resets fall at five points of the completing
clock of reads and writes, in access clocks, over a non-identity tap set
and with the generator selected, each held 100 ns. On release 1.5's RTL
it fails (``make test-reset-edge-check``) with 103 errors, the first of
them::

   RULES edge: dut.u_regport.complete changed off a rising edge of clk_ctrl at 365.900 ns

On release 1.6's RTL it passes with 748 edge checks beside its other
rules. In the simulator, the twelve sign-off runs pass on the patched
RTL, and so do further seeds of ``reset_sample`` and ``reset_both`` (2
to 13), ``sat`` (2 and 3), ``reset_ctrl`` and ``regport`` (2). The
runs ``reset_sample``, ``reset_both``, ``sat``, ``reset_ctrl`` and
``regport`` also pass in Verilator.

5. Release run and sign-off
===========================

The release run was ``make -j2 signoff`` from a clean checkout of commit
1d685d6 with an empty HOME, with the locked limits beside it. It rebuilt
release 1.3 from commit e451a84, built and signed off release 1.4 with
its own checks, built release 1.5 on it and signed it off with its own
checks, then made release 1.6 on release 1.5's routed database and ran
its sign-off (``signoff/iqcal_reset_eco.toml``) and ``make
reset-eco-checks``. It took 82 minutes on 15 CPUs, with CI running beside
it for 11 of them, and make ended with exit 2 on release 1.6's verdict.
The final DEFs of releases 1.4, 1.5 and 1.6 equal byte for byte those of
the tree's runs from which sections 2 and 3 are taken, and the figures of
section 3 are the release run's.

A first release run, of commit f191f02, was stopped in release 1.4's
sign-off. That commit listed release 1.6's mutant draw in
``signoff/pending``, and the lock check of every sign-off refused it::

   FAIL  lock         2 of 3 items passed
           fail pending: 1 pending rows are not on the locked list: iqcal_reset_eco:mutants:all

The locked list of pending items holds rows for ``iqcal`` and
``iqcal_eco`` alone, and a project may add only rows on a fault of the
command itself. The row was therefore taken out at 1d685d6, and release
1.6's sign-off fails on the draw where release 1.5's is open.

Releases 1.4 and 1.5 ended SIGNOFF OPEN with 30 checks passed and the
mutant draw open, as in their own release runs. Release 1.6's sign-off
lines are listed below::

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (5 others proved equivalent)
   SIGNOFF FAIL iqcal_reset_eco (not signed off): 30 passed; failed: mutants

The draw's survivors are 10, 11, 19, 20, 21, 25 and 30, those of release
1.5 at the same lines of the RTL. Survivor 29 of release 1.5, a
saturation mutant that ``make mutant-equiv`` proves equivalent, was
settled by the command's own proof in its time here and replaced, so 23
were caught. In the run with ``--record``, on the same RTL, that proof
ended undecided and 22 of 30 were caught. The crossings check passed
with the reset ports' entry, whose reason now states both reset styles.

The figures of release 1.6 against release 1.5 in the release run are
listed below.

=========================== ============ ============
Figure                      1.5          1.6
=========================== ============ ============
Setup, slow (ns)            +0.140       +0.140
Hold, fast (ns)             +0.040       +0.040
Power (mW)                  12.534       12.534
Clock power (mW)            2.843        2.843
Static drop, worst rail     0.18%        0.18%
Nets rerouted               47           4
Synthesized cells           32,570       32,522
Setup at 8.138 ns, slow     +1.768       +1.768
Compensator setup, slow     +0.641       +0.641
Coverage, lines / branches  99.1 / 98.9  99.1 / 98.9
Mutants, all / control      22/30, 20/20 23/30, 20/20
=========================== ============ ============

The synthesized cells are those of each release's patched RTL, the
reference of the equivalence checks; release 1.6's synthesis gives 48
fewer. Its layout netlist is release 1.5's with six pins moved.

The project's own checks passed on release 1.6's database: the floorplan
and scan targets, the slice registers and compensator timing, the scan
shift through every chain, the four-state reset check, the internal rule
testbenches with the new edge rule, the BIST and calibration testbench
with its random power-up run, the calibration length and ABORT window,
TopMetal2, the clock report, the reading of the hand-off views and its
failing cases, the timing at 8.138 ns, the slack through release 1.5's
used spares, the spares' check, the equivalence of the layout netlist
with the patched RTL and with its synthesis, release 1.5's netlist found
different with ``u_sample_rst_ctrl_sync/meta`` among the points that
differ, the reset paths report and its failing case, the routes, arrivals
and LEF against release 1.5, and the rules bench failing on release
1.5's RTL.

The views check read one new figure. The written functional SDC leaves
the D pins of the two first flops with no clocked check, since the reset
ports have no input delay there. The timer times them under the ports'
maximum delay (+5.79 and +5.98 ns at the slow corner) and counts them as
two unconstrained endpoints, where release 1.5 had none.

CI (``.ci/run``, 12 steps) passed from a clean clone of 1d685d6 with an
empty HOME in 641 seconds.

6. Open and not run
===================

Release 1.6's sign-off fails on the mutant draw, which the locked list
of pending items does not list for it. Release 1.2 keeps the reset
fault. The first output sample after the sample domain enters reset is
undefined at the slow corner, and the order of the clears at the access
strobe holds by 0.040 ns at the fast corner in this layout, which no
repair keeps. The reset paths report's access margin part was not seen
to fail on a bad input. From a random two-state start in the simulator
the sign-off bench's runs ``sat``, ``reset_sample`` and ``reset_both``
fail on release 1.5's and 1.6's RTL, as found by a probe, and were not
looked into. No scan patterns were generated for the changed cones. The
kit's density rules were not run, and DRC and LVS take the SRAMs as the
kit's black boxes. SPEF at the slow and fast corners is scaled from the
kit's one RC rule set.
