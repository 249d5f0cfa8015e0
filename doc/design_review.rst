=====================
iqcal: design review
=====================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from a second reading of the same
documents. Each row below gives a failing case that was worked through the
plan, its severity, the fix that the specification now carries or the reason
for none, and the test or run that must show the fix holding. Rows R1 to R9
come from the first review and rows S1 to S6 from the second. Rows D1 to
D4 were found while the specification, the reference model and the RTL were
written. Rows C1 to C6 came from a reading of the first sign-off's record
and the flow's reports against the sign-off command's documentation, and
from the traces of the rule testbenches. Section 2 holds the review of the
release 1.2 power plan, section 3 the review of the release 1.3 speed
grade, whose rows S1 to S4 are cited with their section (3.S1),
section 4 the review of the release 1.4 spare cell plan, rows T1 to T4,
and section 5 the review of the release 1.5 metal-only change, rows U1
to U7.

1. Findings
===========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 30

   * - Row
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - With the identity tap at Q-over-Q tap 0 and I delayed by the Q latency
       alone, the filters reach only past samples. A fit to a Q/I gain ratio
       of 1 + 0.05 cos w over 0.8 of the band left an image of -26.9 dB,
       against -90.9 dB with the reference at tap 2.
     - Reference tap at delay 2. I is delayed by the Q pipeline plus two
       samples and the identity set is Q-over-Q tap 2 = 1.0.
     - ``model/fit_image.py`` (residual image for both references); bench run
       ``test=calibrate`` through a loop with frequency-dependent imbalance,
       taps equal to the model's.
   * - R2
     - low
     - A latency of 7 with an eighth clock in reserve would move the modem's
       fixed capture offset if the reserve were used after RTL freeze.
     - Latency fixed in the RTL at exactly 8 pin to pin (see S2).
     - Bench ``test=workload`` prints ``FIGURE latency_cycles`` from an
       impulse; locked goal of at most 8.
   * - R3
     - low
     - 31,000 cells at ``TAPS`` = 6 and 1,500 cells per step give 28,000 to
       34,000 cells over ``TAPS`` = 4 to 8, not 25,000 to 34,000.
     - Range corrected. The first synthesis count per unit replaces the plan's
       estimate in the specification before ``TAPS`` is set.
     - Synthesis cell report per unit.
   * - R4
     - high
     - Chains cut at equal lengths of the strip put about 1,200 flops in the
       chain over the compensator, against 440 allowed.
     - Flops are ordered by x and chains are cut at equal counts, with the
       scan pins near the chain ends.
     - Floorplan and scan check in CI (chain lengths within 10%); scan shift
       simulation through every chain.
   * - R5
     - high
     - A sample-domain reset while the acknowledge is in the control-side
       synchronizer raised ``reg_ack`` during the reset with read data that
       the reset had cleared, or a mix of old and cleared bits. With the
       reset state synchronized onto ``clk_ctrl`` on its release alone, a
       sample reset falling in the setup window of a ``clk_ctrl`` edge
       cleared the acknowledge synchronizer and the request between
       edges, so the set term of ``reg_ack`` and the load of ``reg_rdata``
       changed there: ``reg_ack`` could go metastable and acknowledge a
       read with mixed data.
     - The sample reset is asserted and released through two-flop
       synchronizers on both clocks (releases 1.6 and 1.7), so the front
       end's completion term and the register file's read data strobe
       change only in the clock after an edge. The holding registers have no
       reset. A request still held is carried out after the reset. The
       control reset is asserted at once: it clears ``reg_ack`` with the
       request, so read data that it may leave mixed is never
       acknowledged, and the holding registers reload only the values
       that the master holds under its request.
     - Bench run ``test=reset_sample``; the rules bench's edge rule
       (``make check-rules``), which fails on the RTL of releases 1.5
       and 1.2 (``make test-reset-edge-check`` and ``make
       test-release-1.2-edge-check``); the reset paths report (``make
       reset-timing`` and ``make release-1.7-reset-timing``).
   * - R6
     - high
     - A control-domain reset while a request is in the sample-side
       synchronizer cleared address and data under it, so a mixed write could
       reach the control register.
     - Holding registers are not reset. An in-flight write completes whole or
       not at all. No new request is accepted until the acknowledge is low.
     - Bench run ``test=reset_ctrl``.
   * - R7
     - medium
     - Fewer points than ``TAPS``, or repeated points, give zero or tiny LDL
       pivots, and meaningless taps would be swapped into the transmit path.
     - Start refused below ``TAPS`` points. The divider flags a zero divisor
       and overflow, and each pivot is compared with PIVOT_MIN. On a failure
       the taps stay and no swap is made.
     - Bench run ``test=cal_errors`` with cases ``cal_few_points`` and
       ``cal_repeated``; model tests of the same cases.
   * - R8
     - low
     - ``bist_en`` rising during a calibration changes ``A_BIST_EN`` while a
       capture SRAM is in use, and corrupted captures lead to swapped taps.
     - The first BIST register stage holds the functional enables off across
       the change, and ``bist_en`` during a calibration ends it with error
       BIST (see S6 for the BIST enables).
     - Bench run ``test=bist``; assertion in the SRAM wrappers.
   * - R9
     - medium
     - The SRAM row and a 410 um west region used the whole core width, and
       the compensator alone would have filled the west region to 74%.
     - The compensator spreads east under the solver SRAMs, and the solver and
       register file move east. Region widths are recomputed from the
       synthesized area.
     - Density map and per-region utilization of the first placement in the
       run records.
   * - S1
     - high
     - The generator's tones pass through the active taps, so a second
       calibration measures the residual and swaps the uncorrected set back
       in. Calibrations then alternate between corrected and uncorrected.
     - While the generator is selected, the multipliers use the identity set.
       The stored sets are unchanged. The model does the same.
     - Bench run ``test=calibrate`` calibrates twice and requires equal taps.
   * - S2
     - high
     - Input register, two delays for tap 2 and six further stages give 9
       clocks pin to pin, one over the fixed limit.
     - The generator select moved ahead of the input register, which is now
       the head of the delay lines. The latency is 8 counted from the input's
       launching edge.
     - Bench run ``test=workload`` measures the latency from pin to pin.
   * - S3
     - high
     - The reset tap set (Q-over-Q tap 0) put Q two samples ahead of I after
       every reset, a 58.6 degree error at 10 MHz.
     - Both tap sets reset to the identity set at tap 2.
     - Bench run ``test=stream`` checks I/Q alignment straight after reset.
   * - S4
     - medium
     - The beat phase between the two drive-level captures was undefined, so
       the subtracted correlations could be rotated against each other.
     - Both tone accumulators restart at every measurement, and the
       correlator's beat phases start at zero at the first captured sample.
       The capture delay counts from the generator's first sample.
     - Model and bench run ``test=calibrate`` with a capture delay that is not
       a multiple of the beat period.
   * - S5
     - high
     - A sample-domain reset after the acknowledge of a START write, with
       ``reg_req`` still high, repeated the write and started a calibration.
     - Completion is recorded in the control domain. ``reg_ack`` stays high
       until ``reg_req`` falls, and only requests not yet acknowledged are
       carried out after a reset.
     - Bench run ``test=reset_sample``.
   * - S6
     - medium
     - The guard around ``A_BIST_EN`` held only the functional enable, so a
       BIST access in the same clock as the enable change reached the SRAM in
       the forbidden cycle.
     - The BIST enables are held off too, and the interface gives the idle
       clocks that the controller must leave around a ``bist_en`` change.
     - Bench run ``test=bist``; assertion in the SRAM wrappers.
   * - D1
     - high
     - The correlator's beat phases start at zero at the first captured
       sample, but that sample comes from generator sample n0 =
       CAP_DELAY - loop latency. With a capture delay of 64 each point's error
       was rotated by (2 inc1 - BEAT) n0, and the calibration made the image
       worse (-26.4 dB became -20.5 dB).
     - CAP_DELAY is programmed to the loop latency plus 2,048, so every grid
       tone is at phase zero at the first captured sample, and the external
       path settles on the new tones.
     - Model test of the misaligned case; cases ``cal_basic`` and
       ``cal_second`` in bench run ``test=calibrate``.
   * - D2
     - high
     - With tone frequencies on one side of zero only, the Q-over-Q and
       Q-over-I filters are nearly interchangeable, the normal matrix is
       singular and every calibration ends with error PIVOT.
     - The specification requires points on both sides of zero frequency,
       about -0.4 fs to +0.4 fs, with no point at zero.
     - The cases' generator refuses points whose image beat falls on another
       envelope term; ``cal_basic`` and ``cal_second`` solve.
   * - D3
     - medium
     - A calibration ended while the correlator ran leaves its read request
       frozen behind the stopped clock, so a capture SRAM is read every clock
       until the next calibration.
     - The read request is qualified by the correlator's clock enable.
     - Rule testbench of ``make check-rules``, which checks the capture
       SRAM enables in every clock. The bench run ``test=calibrate`` aborts
       during the first correlation and calibrates again at once, but the
       extra reads reach no port, so it cannot see them.
   * - D4
     - medium
     - The solver reads the configuration throughout a calibration, so a
       configuration write during a calibration changed the points and
       levels halfway.
     - Configuration writes are ignored while BUSY, as shadow tap writes are.
     - Bench run ``test=calibrate`` writes other values while BUSY and
       requires the case's taps.
   * - C1
     - medium
     - The row of the mutant miss in ``signoff/pending`` started with
       ``tool:`` and gave 24 of 28 as meeting the bar, although the command
       works as documented and replaces only mutants that its proof shows
       equivalent. Survivor 29's reason was also given as an unreachable
       sum, where the proof shows it equivalent for every input.
     - The row is an ordinary miss with the command's figure of 24 of 30,
       and survivor 29's reason is the one that the proof supports.
     - ``signoff/pending``; ``make mutant-equiv``.
   * - C2
     - medium
     - Four mutants (11, 19, 20, 23) change only state that reaches no port,
       and no test caught them after two attempts at the ports.
     - The intended behaviour is written as internal rules in the
       specification (section 8.6) and checked every clock by rule
       testbenches that read inside the design. The command cannot count
       them, so the miss stays listed.
     - ``make check-rules`` and ``make test-rules-check``, which requires
       each of the four mutants to fail.
   * - C3
     - medium
     - The flow's final hold (+0.075 ns) was not sign-off's (+0.036 ns). The
       flow timed only the functional mode, read one nominal SPEF for both
       corners, extracted with the estimate via resistances and read the
       constraints before the parasitics.
     - Final timing runs in a session for each mode and corner with that
       corner's scaled SPEF from OpenROAD's extraction, parasitics first.
     - ``make final-timing``; run record of the flow against sign-off.
   * - C4
     - medium
     - The flow's static drop (1.34% on VDD) was ten times sign-off's
       (0.14%), more than the power ratio explains.
     - The analysis runs at the typical corner with the technology LEF's
       layer resistances and the same strap feed. The rest of the difference
       is the switching activity, which the flow does not simulate.
     - ``make final-ir``; run record of the flow against sign-off.
   * - C5
     - medium
     - The flow had no ECO stage, so a late violation could only be mended
       by a new route.
     - An ECO stage on the routed database repairs setup and hold at the
       sign-off corners and bars, reroutes incrementally and fails unless
       routing and antennas stay clean.
     - ``flow/eco.tcl`` in every ``make signoff``; its trial with a hold
       margin in the run record of the flow against sign-off.
   * - C6
     - low
     - The solver's forward pass starts a division at the end of each of
       its dot products but the last and reads none of them, and the first
       division of the diagonal pass restarts the last of these. They run
       beside the next dot products, so results and timing are correct, and
       they cost only the divider's switching power.
     - None, because the RTL is frozen and the function is correct. The
       specification (section 8.6) states the behaviour.
     - Divider rule checks of ``make check-rules``, which follow every start.

2. Release 1.2 power plan
=========================

The clock-gating plan of release 1.2 (specification, section 16) was
reviewed against the requirements and the release 1.1 design before the
RTL changed. Rows P1 to P4 are the faults of the first draft of the plan,
whose fixes the plan now carries. Rows Q1 to Q27 are the concrete cases
worked in the review: enables at reset and power-up, at BIST entry and
exit, at a swap in the clock of a write, in scan shift and capture, the
enables' own timing and the estimate. Rows marked "holds" found no fault
and name the test that keeps it so. The results of each test and run are
in the release 1.2 run record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 30

   * - Row
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - P1
     - high
     - A gate on the wrappers' BIST second stage enabled only while BIST is
       on never passes the edge that takes the fall of ``bist_en``.
       ``A_BIST_EN`` stays 1 in every macro, and every capture and solver
       access after a memory test is ignored. The delay stages that feed
       the stage have no reset, so an enable taken from them can also stick
       from power-up. The bench's ``test=bist`` run ends with a stream that
       uses no SRAM, so it cannot see the fault.
     - The window covers the edges that carry the fall and is opened by the
       block register, which the sample reset sets and which clears only
       after the chain has flushed (section 16.3).
     - Assertion in each wrapper that ``A_BIST_EN`` follows its source once
       the block register has been seen. Extra testbench
       ``iqcal_bist_cal_tb``: memory test then full calibration against the
       model, BIST twice, and a power-up run from a random start. The
       deliberate fault ``bist_exit_stuck`` must fail three of its runs
       (``make test-bench-bist-cal``).
   * - P2
     - high
     - The scan stitcher moved each chain's pins to its end flops after
       placement. A new placement would move all sixteen scan pins, and the
       frozen pin check, the LEF comparison and the chip's scan wiring
       would break.
     - The scan pins are fixed at release 1.1's places in the floorplan
       script, and each chain starts and ends at the flops nearest its pins.
     - Frozen check (ports, pins, pin order, outline) against the release
       1.1 final DEF; ``make check-lef``; the floorplan and scan check holds
       each pin, and its bad case moves one (``make test-floorplan-check``).
   * - P3
     - medium
     - An estimate of about 9 mW counted the clock tree's whole share of the
       gated groups, although the macro branches and the gates' own clock
       pins stay on the free-running tree.
     - The estimate is a range, 9.5 to 11.5 mW (9.1 to 11.1 mW with the
       flop counts of synthesis), and is measured on the first routed
       trial. The clock tree's clustering and the macro taps
       are the next lever.
     - Sign-off power and clock power of the trial and of the release run,
       by group (``make power-groups``).
   * - P4
     - medium
     - Folding the release 1.1 patch into the tree makes the targets that
       build the patched copy fail, so CI would fail and the lock could not
       be met.
     - The fold retires the copy's targets and configuration, runs the
       model tests and the ten SAT faults on the tree, and builds releases
       1.0 and 1.1 from their commits.
     - CI of the fold (``make ci``); ``make release-1.0 release-1.1``.
   * - Q1
     - high
     - Section 16.4 takes 5.3 uW for each held flop. The kit's tables give
       about 3.2 uW for ``sg13g2_sdfrbpq_1`` at 122.88 MHz with a nominal
       clock slew, which would make the saving 3.3 to 4.1 mW.
     - Sign-off's instance report of release 1.1 gives 5.24 to 5.35 uW of
       internal power for each held wrapper and register-file flop, and
       0.016 mW for the 1,783 flops behind the existing gates, so the
       figure of the plan is the one sign-off counts. The saving is judged
       on the measured result.
     - Sign-off power of the routed trial, by group.
   * - Q2
     - high
     - With about 164 leaf buffers under the gates, the tree saves 0.7 to
       1.6 mW. The compensator pipeline (466 flops), the SRAM clock taps,
       every gate's clock pin and the trunk stay on the free-running tree,
       which gives 13.4 to 15.1 mW if Q1 held.
     - The clock tree is the second lever: each gate is placed at its sinks
       with its own subtree, and the free-running tree is built for the
       gates and the flops that clock every cycle only.
     - Sign-off power and clock power of the routed trial; clock tree cell
       count and power by group in the run record.
   * - Q3
     - low
     - The groups hold 460 wrapper BIST flops (the 256x32 address has 8
       bits), 192 read flops, 123, 161, 277 and 96 flops, 1,309 in all,
       where the plan said about 1,240.
     - Section 16 gives the counts of the synthesized netlist.
     - Flop count by gate from synthesis.
   * - Q4
     - medium
     - The BIST controller's enable term ``bist_en`` makes a path from an
       input port to a latch enable. Accesses sampled before the window
       opens are masked by the enable guard, so the term only adds a port
       path.
     - The term is dropped, and the controller's gate opens on the BIST
       window alone, so no port reaches a gate enable.
     - Locked bench ``test=bist`` and the extra testbench; sign-off slack
       at slow and fast.
   * - Q5
     - medium
     - ``det_q``, the BIST input stage and ``bist_rdata`` move onto gated
       branches, while sign-off's clock check holds port registers within
       its skew bound of the mean arrival.
     - Each gate's subtree is built and tapped so that its registers arrive
       at the mean of the free-running ones.
     - Sign-off clocks and slack checks; clock report by group.
   * - Q6
     - medium
     - The active tap set feeds the product stage, the compensator path
       that closes at the slow corner. A late gated launch clock comes out
       of that slack.
     - As Q5.
     - ``make comp-timing`` on the routed database.
   * - Q7
     - medium
     - The SRAM clocks are advanced against the mean of all flops. If a
       wrapper's BIST stage is on a later gated branch, hold into the
       ``A_BIST_*`` pins shrinks, and the gated read register ends the
       ``A_DOUT`` path.
     - As Q5, with the SRAM taps chosen after the gated subtrees are built.
     - Sign-off hold and setup at the macro pins, slow and fast.
   * - Q8
     - medium
     - Scan chains pass between free-running and gated flops, so shift
       hold at the fast corner (release 1.1: +0.036 ns) can move.
     - Hold repair in the shift mode as before.
     - Sign-off shift-mode hold; ``make check-scan`` shifts all eight
       chains through the routed netlist.
   * - Q9
     - low
     - After power-up with ``block_q`` and the chain at 0 and ``A_BIST_EN``
       at 1 in a wrapper, the window stays closed until a sample reset.
     - Holds, because section 9 requires a reset with the clocks running at
       power-up, which sets ``block_q``. Section 16.3 says so.
     - Extra testbench power-up run from a random start.
   * - Q10
     - holds
     - Reset asserted from time zero, or the clock started under reset.
       ``block_q`` is set at the first edge and the window flushes the
       wrapper stages before it closes.
     - None needed.
     - ``make check-xreset``; extra testbench power-up run.
   * - Q11
     - holds
     - Asynchronous reset against a stopped clock. Gated registers with a
       reset take it without an edge, and those without one are not
       changed by a reset in release 1.1 either.
     - None needed.
     - ``make check-xreset``.
   * - Q12
     - holds
     - BIST exit. The wrappers take ``A_BIST_EN`` = 0 three edges after
       ``enable_q`` takes the 0, and ``block_q`` keeps the window open one
       edge longer. A read sampled before the exit returns inside it.
     - None needed.
     - Locked bench ``test=bist``; extra testbench; fault
       ``bist_exit_stuck``.
   * - Q13
     - holds
     - BIST entered twice, a pulse of one to three clocks, or a reset inside
       BIST. The guard masks the stale values frozen at the last exit.
     - None needed.
     - Extra testbench ``test=bist_twice``.
   * - Q14
     - holds
     - Memory test, then a capture and a solver access. The first functional
       access comes after the forbidden edges around the ``A_BIST_EN`` fall.
     - None needed.
     - Extra testbench ``test=bist_cal``; wrapper assertions.
   * - Q15
     - holds
     - Wrapper read register. ``read_q`` is high exactly in the clock before
       each load.
     - None needed.
     - Locked bench and extra testbench against the model.
   * - Q16
     - holds
     - Capture. ``det_q`` is loaded at least two clocks before the first
       take, and every capture register is in the enable while it can
       change.
     - None needed.
     - Locked bench ``test=calibrate`` and the extra testbench.
   * - Q17
     - holds
     - Enables from gated registers. The solver clears ``cap_start``,
       ``tap_we`` and ``swap_req`` on the edge that clears BUSY, so none is
       frozen high when its clock stops.
     - None needed.
     - Mutant draw of sign-off, which mutates the enables.
   * - Q18
     - holds
     - Register file. A solver tap write and a port write in one clock are
       both under the enable.
     - None needed.
     - Locked bench runs ``test=calibrate`` and ``test=regport``.
   * - Q19
     - holds
     - Swap in the clock of a write. A SWAP written at edge k is loaded at
       k + 1 from the shadow set as it stood after k. START with SWAP
       leaves the active set unclocked, and the auto swap loads three edges
       after the last solver tap write.
     - None needed.
     - Locked bench runs ``test=stream`` and ``test=regport`` (SWAP while
       idle) and ``test=calibrate`` (auto swap).
   * - Q20
     - medium
     - The enables meet the gate's setup only after the tree is built. The
       BIST window runs about 2 mm to the wrappers, and the capture enable
       comes from flops behind late gated clocks.
     - Gates placed at their sinks, enables timed as clock-gating checks.
     - Sign-off slack at slow and fast, gating checks included.
   * - Q21
     - holds
     - Scan shift. Every gate passes the clock while ``scan_en`` is 1.
     - None needed.
     - ``make check-scan`` on the routed netlist.
   * - Q22
     - holds
     - Scan capture. Every enable comes from scan flops, so every gated
       flop can capture in some pattern.
     - None needed.
     - Not run: no pattern generation.
   * - Q23
     - low
     - After functional operation, ``scan_out`` in shift differs from
       release 1.1, because ``det_q`` and the BIST stages hold other
       values. No functional port changes.
     - The claim of section 16.1 is for the functional mode.
     - Locked bench against the model.
   * - Q24
     - low
     - The plan named one instance for two gates and did not give the new
       wrapper ports.
     - Section 16.2 gives every gate instance, and the wrappers take the
       window as a port.
     - Synthesis keeps every gate (flop count by gate).
   * - Q25
     - holds
     - A disabled ``sg13g2_slgcp_1`` draws about 2.7 uW, so the gates cost
       under 0.05 mW.
     - None needed.
     - Power by group.
   * - Q26
     - low
     - Pins and outline hold, but the timing views change: clock arrival
       of the port registers and the ``bist_rdata`` clock-to-output.
     - The hand-off views are rebuilt and the integration notes give the
       change.
     - ``make views check-views``; integration notes.
   * - Q27
     - low
     - A lockstep bench of release 1.1 against release 1.2 at the ports
       would compare every cycle beyond the model's checks.
     - Not built. The locked bench compares every port with the reference
       model in its twelve runs, and the extra testbench adds BIST.
     - Listed as not run in the run record.

3. Release 1.3 speed grade
==========================

The plan for closing the block at 153.6 MHz (6.510 ns on ``clk_sample``) was
reviewed once before the constraints changed. It keeps release 1.2's RTL,
outline, pins and clock structure, and closes the period with synthesis,
repair and the SRAM clock advance. No pipeline stage and no new clock
structure was needed (run record of release 1.3), so no further review
took place. The rows below give the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 30

   * - Row
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - medium
     - The plan asked for an SRAM clock advance of 1.3 to 1.6 ns. In release
       1.2's tree the root buffer's output arrives at 0.22 ns and the first
       level at 0.46 ns, against a mean register arrival of 2.27 ns. With
       1.6 ns of advance the taps fall near 0.67 ns, where all six SRAM
       clocks would hang on one level-1 buffer with about 4 mm of tap wire.
       No tap can come earlier than about 0.34 ns, so the advance is bounded
       by the mean insertion delay less that. The measured need is smaller:
       the worst 512x32 read had +1.641 ns at 8.138 ns with 1.0 ns of
       advance, which is +0.013 ns at 6.510 ns.
     - Advance of 1.2 ns, tapped low in the tree near each macro. The
       tree's insertion delay is kept above the advance plus the tap's own
       delay. A dedicated SRAM clock trunk is the step if more is ever
       needed. Synthesis is given the same advance, so that it does not
       relax the whole clock.
     - Clock report by group (SRAM clock pins against the registers), the
       512x32 and 256x32 read slacks at slow in the run record, sign-off
       timing.
   * - S2
     - medium
     - The plan's fallback, a two-clock SRAM read path, breaks BIST reads.
       The BIST port and the correlator share the wrapper's read register,
       and BIST may read one word per clock. With words 0 and 1 of one bank
       read at edges e and e + 1, a two-clock path takes word 0 at e + 4
       while the macro's output already changes for word 1, so the register
       can take a mixed word, and ``bist_rdata`` would move by a clock. The
       correlator already reads every second clock.
     - Fallback dropped. The reads close with the advance of S1, with no
       exception on any SRAM read path. If they ever did not, the
       correlator would get its own read register with the exception on it
       alone, and the BIST read stays single-cycle.
     - Sign-off timing with no new exception; the locked bench's ``bist``
       run and the BIST and calibration testbench.
   * - S3
     - medium
     - The plan changed only ``target_ns`` in ``design.json``. Sign-off
       appends ``+period_ns`` from ``period_ns`` to every bench run and
       requires a run within 1% of it, so every bench run, gate-level run
       and power activity would stay at 122.88 MHz, or a plusarg of the
       project's own would fail the bench check.
     - Both ``period_ns`` and ``target_ns`` of ``clk_sample`` are 6.510.
       The rule, divider, four-state and SAT fault benches take
       ``+period_ns`` from ``design.json`` through make and stop without it.
       The scan shift simulation stays at the shift mode's 40 ns, at which
       the tester clocks both ports.
     - Sign-off's bench and power checks (period in the run's figures);
       the own benches' logs.
   * - S4
     - low
     - The interface document gave no calibration time, and the locked
       bench only polls STATUS every microsecond. A solver or correlator
       stage that lengthened the calibration, or moved the window of the
       last 2 x ``TAPS`` + 2 clocks in which ABORT is ignored, would pass
       unnoticed.
     - The interface document gives the calibration length in clocks as a
       formula in the point count, the capture delay and ``TAPS``. An own
       testbench measures it to the clock from START to BUSY falling and
       checks the ABORT window. Stream, latency and every register
       behaviour stay cycle-identical to release 1.2.
     - ``make bench-cal-timing``, with a deliberate fault that lengthens
       the solver by one clock (``make test-bench-bist-cal``).

4. Release 1.4 spare cells
==========================

The plan for release 1.4, release 1.3 with spare cells in the base layers
so that later fixes can be made in the metal and via layers alone, was
reviewed once against the requirements, the release 1.3 design and the
sign-off command's notes. It keeps release 1.3's outline, pins, period
and power goal. The rows below give the review's findings, each now part
of the plan. The runs named in the last column are recorded in the run
record *Release 1.4 run*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 30

   * - Row
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - T1
     - high
     - The plan made every spare fixed and dont_touch and hung the spare
       flops on the clock trees. Their clock pins are sinks of the tree
       builder, and a dont_touch flop stops it (ODB-0370), so the tree
       stage writes no database.
     - The logic spares, the tie cells and the tie nets are dont_touch.
       The spare flops are placed and fixed but left free, so the tree
       builder connects their clock pins.
     - The clock tree stage of every layout with spares; sign-off's clocks
       check; the clock report by group, in which the register file, the
       register port and the solver count their spare flops.
   * - T2
     - high
     - 96 spare flops on free-running clocks at about 6.6 uW each at
       153.6 MHz (5.3 uW at 122.88 MHz, scaled), plus about 40 new leaf
       buffers at 3.2 uW, add 0.72 to 0.76 mW to release 1.3's 12.657 mW,
       which gives 13.38 to 13.42 mW against the goal of at most 13.3 mW.
     - Spare flops stand only in the control clusters, 12 of them, over the
       register file, the register port and the solver's sequencer. Each
       hangs on the clock of the unit that it stands in, behind that
       unit's clock gate where it has one. The other clusters hold logic
       only. The spares' power is reported apart, at most about 0.2 mW.
     - Sign-off's power goal; power by group with a line for the spares
       (``make power-groups``).
   * - T3
     - high
     - The stitcher chains every instance with a scan input. Spares of the
       scan flop type placed before stitching make chains of 470 to 471
       that shift wrong bits (scan enable tied low), and spares kept out
       make the floorplan check's scan coverage (3,668 of 3,764) and the
       shift check (96 flops on no chain) fail in CI either way.
     - Spares are inserted after global placement and stitching, before
       repair. The floorplan, scan and shift checks count spare flops apart
       by name and cell, and still fail on any other flop left off a chain.
     - The floorplan and scan check in CI, the scan shift simulation, and
       deliberate cases with a functional flop cut out of its chain and a
       spare flop renamed or of another cell (``make test-floorplan-check``,
       ``make test-scan-check``).
   * - T4
     - medium
     - With 48 clusters at a pitch of 150 um in two rows, a register midway
       between the rows in the 389.5 um strip under the 512x32 SRAMs is
       157 to 172 um from a cluster, beyond the plan's bound of 150 um, so
       the plan's own reach check would fail on the first layout. The
       cluster area was also low (276 um2 with flops and four tie cells,
       not 200).
     - The count is derived from the bound: three staggered rows in each
       region under the SRAMs and three upright rows in the west region,
       spaced so that a register midway between rows is as far from a
       cluster as one at the region's edge. The built plan has 69 clusters,
       1,002 cells and 10,756 um2.
     - The spares' own check on the final DEF (``make check-spares``), seen
       to fail with the clusters under the 256x32 SRAMs removed
       (``make test-spares-check``).

5. Release 1.5 metal-only ECO
=============================

The plan for release 1.5, the command CLEAR in CTRL[5] and the revision
0x02 in ID[15:8] made on release 1.4's routed layout in the metal and via
layers alone with its spare cells, was reviewed once against the
requirements, the release 1.4 design and the sign-off command's notes.
The functional cases held: CLEAR with START, CLEAR in the clock in which
a calibration ends, CLEAR while BUSY, a refused START, ABORT, the error
endings, ``bist_en``, each reset and the first access after it, and scan
shift with the changed gate enable. The rows below give the review's
faults, each now part of the plan. The runs named in the last column are
recorded in the run record *Release 1.5 run*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 30

   * - Row
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - U1
     - high
     - The plan synthesized the patched RTL and mapped the difference of
       the changed registers' cones onto spares. The changed endpoints are
       ``port_rdata[8]`` and ``[9]``, whose cones hold the whole read
       multiplexer over ID, STATUS, seven configuration registers and 16
       taps, the status registers ``done``, ``error`` and ``errcode``,
       whose cones hold the fail-priority logic with the 32-bit PIVOT_MIN
       compare, and the GATE pin of the solver's clock gate. A fresh
       synthesis builds and names these cones anew, so the difference is
       hundreds of gates, many of kinds that no cluster holds (``a22oi``,
       ``nand4``, ``mux4``), and mapping it breaks cells_added = 0.
     - The change is written against release 1.4's netlist. Each changed
       endpoint keeps its old driver net and gains only the new term,
       built from spare kinds and named by release 1.4's nets
       (specification, section 19.3). Equivalence is proved against the
       synthesis of the patched RTL and against the patched RTL.
     - Sign-off's equiv and rtl checks of the release 1.5 configuration.
       ``make eco-checks``, which proves the layout netlist equal to the
       synthesis of the patched RTL and to the patched RTL and finds
       release 1.4's netlist different. The frozen goals of 0 cells
       added, removed, resized and moved.
   * - U2
     - high
     - The BIST and calibration testbench is locked and expects ID to be
       ``{16'h1AC0, 8'h01, TAPS}``. Its start-up, in every run, reads ID after
       reset and expects 0x1AC00104, while release 1.5 returns 0x1AC00204,
       so all four of its runs fail, in the bench check and in gate-level
       simulation. Dropping the testbench would lose the only one that
       mixes ``bist_en``, a reset during a capture wait and calibrations,
       which the changed solver enable touches.
     - The release 1.5 patch changes copies of both testbenches: the
       revision in each, and the CLEAR cases in the top-level one. The
       release 1.5 configuration lists the copied BIST and calibration
       testbench as its extra bench, with all four runs. The testbenches
       of the tree stay those of release 1.4.
     - Bench and gate-level simulation checks of the release 1.5
       configuration, with the patched copies of both testbenches.
   * - U3
     - high
     - The plan bounded nets_rerouted by its estimate. The router also
       moves neighbouring wires and clock trunks, whatever their wire type
       or dont_touch. Release 1.1's change touched 165 nets and measured
       195 rerouted. A bound equal to the estimate fails, and a moved clock
       trunk changes the mean clock arrivals from which the chip's port
       budgets count.
     - The bound is set with margin for the router's moves (60 against
       the 47 nets that the change touches). The wiring is compared with
       release 1.4's net by net, and the mean clock arrivals with release
       1.4's per corner. The integration notes give the arrivals where
       they differ.
     - Frozen figure nets_rerouted against its bound. ``make
       check-eco-routes`` and ``make check-eco-arrivals``.
   * - U4
     - low
     - The top-level testbench already has 12 runs, the sign-off command's
       limit, so a new run for the CLEAR cases makes the design check
       fail.
     - The CLEAR and revision cases go into existing runs: the error
       cases, the register port and the reset runs.
     - Design and bench checks of the release 1.5 configuration.
   * - U5
     - low
     - The plan said that the extra solver clock edge in idle changes no
       other solver register. Three do. The solver's read register
       reloads the output of the normal-matrix SRAM, the multiplier's
       product reloads, and after an ABORT in a division wait the
       divider, stopped in its step state, steps once per CLEAR and can
       reach its finish state, which loads the quotient and holds its
       done flag. None reaches an output, since the idle state ignores
       the divider's done and START restarts every unit.
     - The specification, section 19.4, names these registers and says
       why they are harmless. A testbench case runs an ABORT in a division
       wait, then enough CLEARs to finish the division, then a calibration
       whose taps must equal those of a calibration without them.
     - The division-wait case in the patched top-level testbench, run
       ``test=calibrate``, on RTL and on the layout netlist.
   * - U6
     - low
     - The plan said that CLEAR leaves the configuration unchanged. Every
       CTRL write taken while idle loads AUTO_SWAP from bit 3, so a write
       of 0x20 clears AUTO_SWAP, and CTRL then reads 0.
     - The interface document, section 2.2, states that a CLEAR write
       also writes AUTO_SWAP from bit 3, as every idle CTRL write does.
     - The CTRL read-back case after CLEAR writes with bit 3 at 0 and at
       1, run ``test=regport``.
   * - U7
     - low
     - The plan estimated about 15 spares. Each status register needs an
       inverter and a two-input gate, since a spare with a tied input is
       not a valid use, and the revision about seven gates more where
       release 1.4's read multiplexer has no single select of address 0,
       so about 20 to 25 spares are needed.
     - The gates are counted from release 1.4's netlist before routing.
       Synthesis kept ``errcode[3]`` in release 1.4 although it is never
       1, so six status registers change, not the five that the review
       counted, and the change takes 23 gates (specification, section
       19.3). The run record gives each gate's spare cell, cluster
       and distance to its loads.
     - The run record's spare usage table. ``make check-spares`` on
       release 1.5, which reports the used and free spares.
