============================================
iqcal: IQ imbalance calibrator specification
============================================

1. Design
=========

``iqcal`` is the frequency-dependent IQ imbalance calibrator of a
single-chain wideband transmitter. It is hardened as one macro on IHP SG13G2
and runs at the transmit sample rate of 153.6 MHz. Release 1.7, release
1.2 closed at 122.88 MHz with the reset change of release 1.6, is the
product for that rate.

In normal operation the compensator corrects every transmitted complex
sample. I passes through a matched delay and Q is replaced by the sum of two
real FIR filters, one over Q and one over I. During a calibration a tone-pair
generator drives the compensator, an envelope detector returns the
transmitted envelope through the detector ADC, and the block derives a new
set of taps from the captured envelope. The new taps are written into the
shadow tap set and swapped into the active set.

The number of taps per filter is the package constant ``TAPS`` (4). Every
format in this document is bit-exact against the reference model
(``model/iqc_model.py``).

This text specifies release 1.6. Release 1.1 added one function to
release 1.0, the sticky saturation flag SAT in STATUS[3] with its clear
SAT_CLEAR in CTRL[4], and each behaviour that it adds is marked as of
release 1.1. Release 1.2 changes no function. It gates the clocks of the
registers that hold while the block streams (section 16). Release 1.3 is
the 153.6 MHz speed grade of release 1.2 and changes neither function nor
any register, port or latency in clocks (section 17). Release 1.4 adds
spare cells in the base layers and changes no function (section 18).
Release 1.5 adds the command CLEAR in CTRL[5] and the revision field
ID[15:8], made in the metal and via layers of release 1.4 alone
(section 19), and each behaviour that it adds is marked as of release 1.5.
Release 1.6 asserts the sample reset through its synchronizers, made in
the metal and via layers of release 1.5 alone (section 20). Release 1.7
makes the same change in the metal and via layers of release 1.2 and
has neither CLEAR nor the revision 0x02 (section 21).

The block is divided into the units below.

=========================== ============ =========== =======================
Unit                        Module       Instance    Clock
=========================== ============ =========== =======================
Compensator                 iqc_comp     u_comp      clk_sample, taps gated
Tone-pair generator         iqc_gen      u_gen       clk_sample, gated
Capture                     iqc_capture  u_capture   clk_sample, gated
Correlator                  iqc_corr     u_corr      clk_sample, gated
Solver and sequencer        iqc_solver   u_solver    clk_sample, gated
Register file               iqc_regs     u_regs      clk_sample, gated
Register port front end     iqc_regport  u_regport   clk_ctrl
SRAM BIST access            iqc_bist     u_bist      clk_sample, gated
=========================== ============ =========== =======================

2. Notation
===========

Every value is a two's-complement integer unless it is called unsigned.
A value in format s\ *a*.\ *b* has *a* integer bits including the sign and
*b* fraction bits. The operations below are used throughout.

================== ===========================================================
Operation          Definition
================== ===========================================================
floor(x / 2^k)     arithmetic right shift by k
rhu(x, k)          rounding half up, floor((x + 2^(k-1)) / 2^k)
satN(x)            x limited to the range -2^(N-1) to 2^(N-1) - 1
nar(x)             sat24(floor(x / 2^4)), a 32-bit value narrowed for the multiplier
div(a, b)          sign(a) sign(b) floor(abs(a) / abs(b)), a 64-bit dividend and a
                   32-bit divisor; it overflows when floor(abs(a) / abs(b)) >= 2^31
================== ===========================================================

3. Compensator
==============

3.1 Function
------------

The compensator takes one complex sample per clock. Its input is ``tx_in_i``
and ``tx_in_q``, or the generator output while a calibration runs. With the
newest input sample at index n, the outputs are

.. code-block:: text

   I_out[n] = I[n - 2]
   Q_out[n] = sat12(rhu(sum(m = 0 .. TAPS-1) hqq[m] Q[n - m]
                      + sum(m = 0 .. TAPS-1) hqi[m] I[n - m], 10))

Taps ``hqq`` (Q over Q) and ``hqi`` (Q over I) are s2.10 in 12 bits, so 1.0
is 1024. The products and their sum are kept at full precision. The reference
tap is tap 2, so the filters reach two samples ahead of the reference and
``TAPS - 3`` behind it. The identity set is hqq[2] = 1024 with every other
tap 0. With the identity set the outputs equal the inputs delayed, bit for
bit.

3.2 Tap sets
------------

The active set feeds the multipliers and the shadow set is written by the
register port or by the solver. A swap copies the shadow set into the active
set in one clock. Every product of one output sample is formed in the same
clock from the active set, so a swap applies to whole samples. Both sets
reset to the identity set.

While the generator is selected, the multipliers use the identity set in
place of the active set. An output whose window holds both generator and
``tx_in`` samples uses the identity set when its newest sample came from
the generator, and the active set otherwise. The stored sets do not
change. A calibration therefore always measures the analog path alone, and
a second calibration gives the same taps as the first.

3.3 Pipeline and latency
------------------------

The generator select lies ahead of the input register, which is the head of
both delay lines. The register stages are listed below.

===== ========= ===============================================
Edge  Register  Content
===== ========= ===============================================
0     input     selected input sample, delay-line head (tap 0)
1, 2  delay     delay line, tap 2 after edge 2
3     product   all 2 x TAPS products
4     sum A     partial sums of the products
5     sum B     two partial sums
6     result    final add, rounding, saturation, delayed I
7     output    ``tx_out_i``, ``tx_out_q``
===== ========= ===============================================

A clip flag is registered beside the result (release 1.1). It is 1 after
edge 6 when that edge wrote a Q result that ``sat12`` limited, that is a
rounded sum above 2047 or below -2048, and it sets the sticky STATUS[3]
SAT at edge 7, the edge at which the limited sample leaves the output
register. The flag is held at 0 while the sample domain is in reset
(section 9). It changes neither the outputs nor the latency.

An input sample that the upconverter launches at edge -1 is taken at edge 0
and leaves the output register at edge 7. The pin-to-pin latency is
therefore 8 sample clocks, counted from the launching edge of the input to
the launching edge of the output. The latency does not depend on ``TAPS``.

4. Sine table
=============

One quarter-wave table of 256 unsigned 10-bit entries serves the generator,
the correlator and the solver.

.. code-block:: text

   T[i] = floor(1023 sin(pi/2 (i + 0.5) / 256) + 0.5),   i = 0 .. 255

A 24-bit phase p reads the table with its quadrant q = p[23:22] and index
i = p[21:14]. The result is s2.10 in 12 bits.

===== =============
q     sin(p)
===== =============
0     T[i]
1     T[255 - i]
2     -T[i]
3     -T[255 - i]
===== =============

cos(p) is sin((p + 2^22) mod 2^24). Each read is one instance of
``iqc_sine_table``.

5. Tone-pair generator
======================

Two 24-bit phase accumulators give tone 1 and tone 2. A restart loads the
increments ``inc1`` and ``inc2`` and the drive level L (11 bits, unsigned)
and clears both phases. Sample n after a restart is

.. code-block:: text

   p1 = n inc1 mod 2^24,  p2 = n inc2 mod 2^24
   g_i[n] = sat12(rhu(L (cos(p1) + cos(p2)), 11))
   g_q[n] = sat12(rhu(L (sin(p1) + sin(p2)), 11))

The solver restarts the generator at every measurement, that is at every
change of frequency point or of drive level. If the restart is taken at edge
s, sample g[n] is held in the generator output register from edge s + 2 + n.
The output held from edge s + 1 is left undefined, and the capture never
reads it. The restart of measurement 0 is taken at edge 1 of the
calibration (interface, section 2.4), and the compensator's input register
takes the generator output at edges 1 to the edge at which the calibration
ends.

6. Capture
==========

The detector ADC gives one unsigned 12-bit sample on ``det_data`` each
sample clock. It is registered at the east edge. A capture writes 2,048
consecutive samples into one ping-pong pair of 512x32 SRAMs. Sample 2w goes
to bits [11:0] and sample 2w + 1 to bits [27:16] of word w, with zeros
elsewhere. Words 0 to 511 are in SRAM a of the pair and words 512 to 1023 in
SRAM b.

The solver starts the capture in the same clock as the generator restart.
If both are taken at edge s, captured sample j is the value that the
``det_data`` input register takes at edge s + 2 + CAP_DELAY + j, for j = 0 to
2047. CAP_DELAY therefore counts sample clocks from the generator's first
sample to the first captured sample.

The correlator's beat phases start at zero at the first captured sample, so
that sample must come from a generator sample at which every grid tone is
at phase zero. CAP_DELAY is therefore programmed to the loop latency (the
compensator's 8 clocks plus the external path through the DAC, front end and
detector) plus 2,048. The 2,048 clocks also let the external path settle on
the new tones. Any other value rotates each point's error by
(2 inc1 - BEAT) n0, where n0 is the generator sample of the first captured
sample.

Measurement m (section 8.1) uses pair m mod 2. Pair 0 is ``u_sram_cap0a``
and ``u_sram_cap0b``, pair 1 is ``u_sram_cap1a`` and ``u_sram_cap1b``.

7. Correlator
=============

The correlator reads the 2,048 samples x[j] of one capture, one each clock,
and forms four 40-bit sums from two beat phases that start at zero at the
first sample.

.. code-block:: text

   b1 = j inc_b1 mod 2^24,   b2 = j inc_b2 mod 2^24
   A1re = sum x[j] cos(b1)     A1im = -sum x[j] sin(b1)
   A2re = sum x[j] cos(b2)     A2im = -sum x[j] sin(b2)
   W = sat32(rhu(A, 4))        for each of the four sums

The samples are unsigned. The beat increments are inc_b1 = BEAT, the
tone-pair difference, and inc_b2 = 2 inc1 mod 2^24, the image beat of
tone 1. The four words W are the correlator's result.

8. Solver
=========

8.1 Calibration sequence
------------------------

A calibration runs over N = NPOINTS frequency points. Point k uses

.. code-block:: text

   inc1(k) = FSTART + k FSTEP mod 2^24
   inc2(k) = inc1(k) + BEAT mod 2^24

Each point is measured at LEVEL_HI and then at LEVEL_LO, so measurement
m = 2k + l has level LEVEL_HI for l = 0 and LEVEL_LO for l = 1. For each
measurement the solver restarts the generator and starts a capture into pair
m mod 2. When a capture ends, the correlator is started on it and the next
measurement starts into the other pair. The correlator's four words of
measurement m are written to the measurement SRAM at address
{k[4:0], l, c[1:0]}, with c = 0 to 3 for A1re, A1im, A2re and A2im.

After the last measurement the solver derives the error per point, builds
the normal equations, factors them and writes the taps. Frequencies on the
grid of fs/2048 (increments that are multiples of 8,192) make the beats
orthogonal over one capture. The points must lie on both sides of zero
frequency (increments above 2^23 are negative frequencies), because for
positive frequencies alone the Q-over-Q and Q-over-I filters are nearly
interchangeable and the normal matrix is singular. A spread of tone 1 over
about -0.4 fs to +0.4 fs, with no point at zero, serves every ``TAPS`` from 4
to 8. The image beat 2 inc1 wraps modulo 2^24, which the correlator follows.
No image beat may fall on another term of the envelope (the tone-pair beat,
the other images or zero).

8.2 Error per frequency
-----------------------

The level difference removes the part of the detector output that does not
scale with the drive, such as the detector's own second-order response to
other signals. For point k, with hi and lo words of each correlation,

.. code-block:: text

   D1re = sat24(floor((W1re_hi - W1re_lo) / 2^8))      and likewise D1im, D2re, D2im
   num_re = D2re D1re + D2im D1im
   num_im = D2im D1re - D2re D1im
   den    = D1re^2 + D1im^2
   b      = floor(den / 2^16)
   E_re   = div(num_re 2^4, b),   E_im = div(num_im 2^4, b)

E is the image beat relative to the tone-pair beat, in scale 2^20. A zero b
ends the calibration with error REF_ZERO and an overflow with DIV_OVF. The
target response of the Q path at point k is

.. code-block:: text

   R_re(k) = sat24(2^20 + 2 E_re),   R_im(k) = sat24(2 E_im)

E_re and E_im are stored in the normal-equation SRAM at addresses 152 + 2k
and 153 + 2k.

8.3 Normal equations
--------------------

The unknowns are the n = 2 TAPS taps, t[m] = hqq[m] and t[TAPS + m] = hqi[m].
With d_m = m - 2 and the table values c = cos(inc1(k) d_m mod 2^24) and
s = sin(inc1(k) d_m mod 2^24), point k gives two rows

.. code-block:: text

   a_re = [ c_0 .. c_(TAPS-1),  s_0 .. s_(TAPS-1) ]
   a_im = [ -s_0 .. -s_(TAPS-1), c_0 .. c_(TAPS-1) ]

and the normal matrix and right-hand side are

.. code-block:: text

   M[i][j] = sum(k) a_re[i] a_re[j] + a_im[i] a_im[j]                 (exact, scale 2^20)
   v[i]    = sum(k) floor((a_re[i] R_re(k) + a_im[i] R_im(k)) / 2^10)  (scale 2^20)

M is stored as a packed lower triangle, entry (i, j) with i >= j at address
i (i + 1) / 2 + j, and v at address 136 + i.

8.4 LDL factorization and solution
----------------------------------

M = L D L^T is factored in place. L[i][j] (s4.20 in 24 bits, sign-extended
in its 32-bit word) overwrites M[i][j] and D[j] (scale 2^20, 32 bits)
overwrites M[j][j]. W is a row of n 24-bit words held in the solver.

.. code-block:: text

   for j = 0 .. n-1
     W[k]  = sat24(floor(L[j][k] nar(D[k]) / 2^20))                 k < j
     D[j]  = sat32(floor((M[j][j] 2^16 - sum(k<j) L[j][k] W[k]) / 2^16))
     D[j] < PIVOT_MIN ends the calibration with error PIVOT
     for i = j+1 .. n-1
       r       = sat32(floor((M[i][j] 2^16 - sum(k<j) L[i][k] W[k]) / 2^16))
       L[i][j] = sat24(div(r 2^20, D[j]))                          overflow: DIV_OVF

   y[i] = sat32(floor((v[i] 2^16 - sum(k<i) L[i][k] nar(y[k])) / 2^16))     i = 0 .. n-1
   z[i] = div(y[i] 2^20, D[i])                                              overflow: DIV_OVF
   t[i] = sat32(floor((z[i] 2^16 - sum(k>i) L[k][i] nar(t[k])) / 2^16))     i = n-1 .. 0
   tap  = sat12(rhu(t[i], 10))

PIVOT_MIN compares as a signed value and must be programmed above zero, so
that a zero or negative pivot fails. A zero divisor in div() counts as an
overflow. Sums inside one formula are exact. The first fault in the order of
the sequence ends the calibration: the points in order, then the
factorization column by column, then the forward, diagonal and backward
passes.

8.5 Ending a calibration
------------------------

A successful calibration writes all 2 TAPS taps into the shadow set, sets
DONE and, when AUTO_SWAP is set, swaps the shadow set into the active set.
A calibration is refused at once with error POINTS when NPOINTS is below
TAPS or above 32, because each point gives two equations for 2 TAPS unknowns.
On any error, on an abort and on a BIST enable, the solver sets ERROR and
the error code, leaves the shadow and active sets unchanged, and requests
no swap. An ABORT or BIST enable in the last 2 TAPS + 2 clocks is ignored
(interface, section 2.4). The generator is deselected when the calibration
ends. DONE, ERROR and the error code then hold until the next START, a
CLEAR (release 1.5, section 19) or the sample reset.

=========== ===== ===================================================
Error       Code  Cause
=========== ===== ===================================================
POINTS      1     NPOINTS below TAPS or above 32
ABORT       2     ABORT written during a calibration
BIST        3     ``bist_en`` high during a calibration
REF_ZERO    4     reference beat of a point too small (b = 0)
DIV_OVF     5     quotient overflow in the divider
PIVOT       6     LDL pivot below PIVOT_MIN
=========== ===== ===================================================

8.6 Internal rules
------------------

The rules below hold inside the block and cannot be seen at its ports. The
rule testbenches check each of them in every clock.

**Capture SRAM enables.** A capture SRAM is enabled (``A_MEN``) only for an
edge that writes a captured word into it or that serves a read requested by
the correlator while the correlator's clock runs. Its BIST enable
(``A_BIST_MEN``) is set only for an access of the BIST port, which the SRAM
performs two edges after the port is sampled (interface, section 3). A
correlation cut short by an ABORT or a BIST enable keeps its read request
behind the stopped clock, and that request must not reach the SRAMs. A
capture that has started when a calibration ends runs to its last word, so
its pair can still change after BUSY falls.

**Solver registers in reset.** While the sample domain is in reset,
every control register of the solver holds its reset value, whatever state
the reset arrives in and whether or not the solver's clock runs. These are
the sequencer's state, indices, counters and flags, its strobes to the
generator, capture and correlator (``corr_start`` among them), the generator
and correlator clock enables, the SRAM enables, the tags of the step
pipeline, and the divider's state, step count, done and overflow. Every
reset value is zero, and the state is idle. A ``corr_start`` that is high in
the clock in which the domain enters reset is therefore cleared then.

**Divider handshake.** The divider computes div(a, b) of section 2 on a
64-bit dividend and a 33-bit divisor, counting edges of the solver's gated
clock. The table below gives its outputs after a start sampled at edge s.

=============== ========================= ===========================================
Edge            Overflow (or b = 0)       No overflow
=============== ========================= ===========================================
s               operands taken            operands taken
s + 1           overflow set, done high   overflow cleared
s + 2 to s + 32 idle                      31 quotient bits, one per edge
s + 33                                    done high, quotient written
=============== ========================= ===========================================

Done is high for one clock. A start sampled in any state begins a new
division, and each start gives exactly one done unless a later start comes
before it. The check at edge s + 1 is made even when a new start is sampled
at that edge, so an overflow still gives its done there. Otherwise a start
sampled at edges s + 1 to s + 32 abandons the division without a done. A
start sampled at edge s + 33 still gives that done, but the quotient is not
written. From a done until the next start the divider is idle, and quotient
and overflow hold. A reset makes it idle with done and overflow low, and the
quotient holds.

The forward pass of section 8.4 starts a division at the end of each of its
dot products but the last and uses none of them. The first division of the
diagonal pass therefore restarts one of those, 29 edges after its start.
That restart comes 4 ``TAPS`` + 13 edges after the start. At ``TAPS`` = 4
it abandons the spare division, and at 6 to 8 it comes after the spare's
done, which nothing reads (simulated at 6 only). At ``TAPS`` = 5 it falls
on edge s + 33, the solver takes the spare division's done with a stale
quotient, and the taps are wrong, as a simulation against the reference
model's own cases showed. The released ``TAPS`` is 4, and the value 5 needs
that restart moved first.

9. Clocks and resets
====================

``clk_sample`` runs at 153.6 MHz (6.510 ns, 122.88 MHz and 8.138 ns in
releases 1.2 and 1.7) and clocks every unit except
the register port front end, which runs on ``clk_ctrl`` at 40 MHz (25 ns).
The two clocks are asynchronous. The generator, correlator and solver clocks
are gated off outside a calibration. From release 1.2 the SRAM BIST stages
and read registers, the BIST controller, the capture unit, the register file
and the active tap set are also gated while they hold (section 16).

``clk_sample`` runs without pause. ``clk_ctrl`` may stop while ``reg_req``
and ``reg_ack`` are low, outside a reset.

Each domain has an active-low reset and a two-flop reset synchronizer on
its own clock. The control reset is asserted at once and released through
its synchronizer. The sample reset is asserted and released through its
synchronizer (releases 1.6 and 1.7): the sample domain enters reset just
after the second ``clk_sample`` edge that samples ``rst_sample_n`` low,
and leaves it just after the second that samples it high. It is also
synchronized onto ``clk_ctrl``, both ways, for the front end. A register
that the sample reset clears therefore changes only in the clock after an
edge, never near one. At the slow corner the clear reaches some of them
late in that clock, so a register of the sample domain without a reset may
take a mixed value at the first edge after the domain enters reset, and
takes whole values from the second. Read data under an acknowledge stays
whole. In release 1.6 the register file's read data may take a mixed value
only in an access that the reset withdraws, whose acknowledge never rises,
because the clear reaches its load strobe from the request synchronizer
before it does from ``port_ack``. In release 1.7 the clear reaches the
strobe from ``port_ack`` first, and the strobe's pulse has passed the read
data's inputs before the next edge, at which the read data holds.
``scan_mode`` bypasses the synchronizers. Releases 1.0 to 1.5 assert the
sample reset at once, in both domains.

A reset of the sample domain alone returns the register file (SAT
included, release 1.1), both tap sets (identity), the generator, capture,
correlator and solver to their reset state. The front end takes it at the
second ``clk_ctrl`` edge that samples ``rst_sample_n`` low. A request that
it completes up to that edge ends with ``reg_ack`` rising at a ``clk_ctrl``
edge: a read returns the whole data read before the reset, and a write was
carried out before the reset, which then clears it. From that edge the
front end withdraws a request that is not yet acknowledged, holds
``reg_ack`` low for it, and carries it out once the sample domain is out
of reset. A request that was already acknowledged keeps ``reg_ack`` high
until ``reg_req`` falls and is not repeated.

The compensator's data registers have no reset. The products taken at
the first edge after the sample domain enters reset may mix the active
and identity sets, so that one output sample is undefined. From the
second edge the multipliers use the identity set, so each sample taken
from then until the reset ends leaves the block unchanged 8 clocks
later.

A reset of the control domain alone clears only the front end's request and
handshake state, ``reg_ack`` at once. Configuration, taps, SAT (release
1.1) and a running calibration are not changed. A write whose request had
reached the sample domain is completed whole, and one whose request had
not is not performed. The holding registers for address, data and read
data have no reset, so neither outcome writes a mixed value. ``reg_rdata``
is undefined from the reset until the next acknowledged read. After the
reset the front end accepts no request until the sample domain has
dropped its acknowledge.

Both resets must be held low for at least 100 ns with both clocks running.
That covers the compensator pipeline flush of 8 sample clocks (65.1 ns), the
two-stage synchronizers on either clock and the handshake's acknowledge
path (two ``clk_ctrl`` periods, 50 ns).

10. Modes and test
==================

In the functional mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In the
scan shift mode ``shift`` both are 1 and both clock ports carry the 25 MHz
tester clock. The scan chains are inserted in layout. The SRAM enables are
held off while ``scan_mode`` is 1, and all clock gates pass the clock while
``scan_en`` is 1.

11. Size
========

``TAPS`` was set after the first synthesis of the full design. At
``TAPS`` = 6 synthesis gave 35,285 cells and the first routed layout 41,044.
At ``TAPS`` = 4 it gave 31,396 cells (31,390 without the six SRAMs, as
sign-off counts them), which is nearest the planned 31,000
placed cells, so ``TAPS`` is 4. The filters then reach two samples ahead of
the reference tap and one behind it. The cells of each unit at ``TAPS`` = 4
are listed below, from the synthesis run of the RTL at that value, against
the plan's estimate at ``TAPS`` = 6.

=========================== ========== ================ ============
Unit                        Cells      Area (um2)       Plan, TAPS 6
=========================== ========== ================ ============
Compensator                 6,477      83,990           9,500
Tone-pair generator         3,430      37,283           3,800
Capture                     688        13,098           700
Correlator                  6,772      86,821           6,000
Solver and sequencer        10,751     140,587          5,800
Register file               1,407      23,982           1,400
Register port front end     260        5,321            400
BIST access and SRAM wraps  1,545      8,576 + wraps    1,000
Synchronizers, gates, top   66         780
=========================== ========== ================ ============

The solver is nearly twice its estimate, mostly in the 24x24
multiply-accumulate, the 64-bit restoring divider and the sequencer's
operand selection. The RTL is frozen at ``TAPS`` = 4 with the outline of section 12 (die
2,949.60 um by 608.58 um). The planned size of the block is therefore corrected to
about 36,000 placed cells at ``TAPS`` = 4, which the first routed layout
reached with 35,842 cells including the clock trees and repair buffers
(run record *First routed layout at TAPS 4*).
At 153.6 MHz (release 1.3) synthesis gives 33,204 cells and the routed
layout 37,409, 4% over that size, because synthesis and repair aim at the
shorter period (run record *Release 1.3 run*).
Release 1.4 adds 1,002 spare cells (section 18). They are counted apart
from the design's own cells in every size figure, and the planned size of
the design does not change with them.

12. Floorplan
=============

The outline follows the data flow from west to east. The core is sized so
that the standard cells of the scan netlist and the six SRAMs fill 53% of it.
Synthesis and the scan swap give 908,842 um2 with the SRAMs (run record
*First routed layout at TAPS 4*), so the core
needs 908,842 / 0.53 = 1,714,796 um2. At 5:1 that is 585.6 um high, which is
155 rows (585.90 um) by 6,103 sites (2,929.44 um). The die adds a margin of
whole tracks and rows and measures 2,949.60 um by 608.58 um.

The SRAMs stand in one row along the north edge, R0 with their pins facing
south, flush with the core's top edge and 10.08 um apart. From west to east
they are ``u_sram_meas``, ``u_sram_norm``, ``u_sram_cap0a``,
``u_sram_cap0b``, ``u_sram_cap1a`` and ``u_sram_cap1b``, with the east end
flush with the core's east edge. The row is 2,550.24 um long, which leaves a
west region of 379.20 um at full height for the compensator. A halo of
5.04 um keeps cells off the SRAM edges.

The compensator's datapath registers are placed in bit slices by a layout
script, ordered like the I/Q pins on the west edge, before the rest of the
logic is placed. The slices are 24 pin pitches of the west edge. The output
registers stand at the east edge in the order of the output pins. Every
slice register must lie within two rows of its scripted place on the final
routed database.

The pins are placed by interface. ``tx_in_i`` and ``tx_in_q`` are on the
west edge in bit order. ``tx_out_i``, ``tx_out_q`` and ``det_data`` are on
the east edge below the SRAM row. The register port, BIST and scan pins are
on the south edge, with the clocks and resets at its centre. The north edge
has no signal pin. Signals route on Metal2 to Metal5 (Metal1 holds the rails
and cell pins).

13. Clocking and timing budgets
===============================

Each clock has its own tree. Every clock gate of section 16.2 is placed at
the centre of the registers that it drives and roots a subtree of its own.
The tree builder hangs each gate on the always-on tree early enough for
that subtree, so that the gated registers arrive with the always-on ones.
The always-on tree thus drives only the gates, the registers that clock
every cycle and one tap buffer for each SRAM, and in mission mode nothing
below a closed gate switches. Leaf clusters hold up to 8 registers, the
kit's fanout limit, within 120 um, and tree buffers stand up to 300 um
apart. At 60 um the leaves held 4 registers on average, and buffers 150 um
apart made the sample clock's tree 16 levels deep.

The SRAM clock pins are clocked 1.2 ns ahead of the mean arrival of the
registers that drive them. The macros' address and data hold at the slow
corner is 0.85 to 0.92 ns against a flop clock-to-output of about 0.39 ns,
and at 0.6 ns of advance the BIST data and mask pins still missed the
flow's hold margin at both corners, which took about 500 hold buffers. The
read path sets the rest. A 512x32 read takes 6.38 to 6.52 ns at the slow
corner, about 6.8 ns with the 5% derate, so in a period of 6.510 ns less
the 0.25 ns uncertainty it misses by about 0.5 ns without the advance.
1.2 ns of advance leaves about 0.7 ns for wire, setup and the spread of
the SRAM taps. The 256x32 read takes 5.13 ns and has about 1.3 ns more.
No tap can come earlier than about 0.34 ns, the tree's first levels and
the tap's own delay, so the advance is bounded by the mean insertion delay
less that, about 1.9 ns at the slow corner. The paths into the SRAMs lose
the advance. The tightest is the BIST block flag into the memory enables
along the SRAM row, with about 0.6 ns left. No SRAM read is a multicycle path,
because the BIST port and the correlator share the wrapper's read register
(design review, row 3.S2).

The port budgets leave the sample clock's paths between 2.1 and 3.0 ns
before wire and setup. An input at 3.3 ns has 6.510 - 3.3 - 0.25 = 2.96 ns,
an input at 4.1 ns has 2.16 ns, and an output at 3.7 ns has 2.56 ns. Every
port path goes straight to or from a register at the block edge. The
budgets are given in ns and stay those of release 1.2, so a layout that
meets them at 6.510 ns also meets them at 8.138 ns.

In the shift mode both clock ports carry the tester clock, so the control
clock's tree is delayed at its root to the sample clock's mean arrival. The
chains can then pass from one tree to the other through a lockup latch
without a hold miss.

14. Power grid
==============

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The TopMetal1
straps (4.0 um wide, 75.6 um pitch) are the block's supply pins and run to
the south edge, where the chip feeds them, because TopMetal2 above the block
carries the analog neighbour's supply. No shape of the block is on TopMetal2.
The Metal1 rails join TopMetal1 directly through via stacks. Metal5 straps
(0.8 um, 105.84 um pitch) run along the middle of a row, parallel to the
rails, and join TopMetal1. Over each SRAM, Metal5 straps of 2.0 um at a 20.16 um pitch cross the
macro's Metal4 supply columns (VDD!, VDDARRAY! and VSS!) and join them to
TopMetal1. Decap cells are not used, because they break the kit's rule M1.b.

Static IR drop is analysed with the sources at the south ends of the
TopMetal1 straps and must stay within 2% of the supply on each rail.

15. Test
========

Full scan uses eight chains balanced within 10%. The flops are ordered by x
and the chains are cut at equal counts, not at equal lengths, because the
compensator holds many of the flops in its west region. ``scan_in[k]`` and
``scan_out[k]`` stand on the south edge near the ends of chain k. A lockup
latch (``sg13g2_dllrq_1``) is inserted where a chain passes between the
sample and control clock trees. No chain ends on a synchronizer's first
stage. The scan ports stand in the RTL with the outputs tied low, and the
chains are stitched by location after the first global placement.

16. Power
=========

16.1 Mission mode
-----------------

Mission mode is streaming with no calibration, no register access and no
memory test, which is the testbench's workload run. In release 1.1 it drew
19.1 mW at the typical corner. Most of that was clock power in registers
that hold their value while streaming and were still clocked every sample:
the BIST second stage and read register beside each SRAM, the BIST
controller, the capture unit, the register file and the active tap set.
Release 1.2 gates their clocks. Function, latency and every port's
behaviour in every cycle are those of release 1.1.

16.2 Gating plan
----------------

Every gate is an ``iqc_clock_gate`` (``sg13g2_slgcp_1``) whose test enable
is ``scan_en``, as for the generator, correlator and solver. An enable may
be wider than the load condition of a register behind it, which then keeps
that condition. The wrapper read register and the active tap set load at
every edge of their gated clocks, since their enables are their load
conditions. An enable is exact when it is high in every clock in which one
of its registers would change, so that the register holds the same value
as without the gate. The gates are listed below with the flops behind
each.

================== =================== ===== ============================================= =======
Gate               Instance            Flops Enable                                        Kind
================== =================== ===== ============================================= =======
SRAM BIST stage    u_sram_*.u_bist_cg  77    ``bist_window`` (16.3), 76 flops beside the   note 1
                                             256x32 SRAMs
SRAM read register u_sram_*.u_read_cg  32    ``read_q``, a read in the clock before        exact
BIST controller    u_bist.u_cg         123   ``bist_window``                               note 2
Capture            u_capture.u_cg      169   ``start``, ``waiting``, ``take``,             note 3
                                             ``last_write``, ``done``, ``rd_en``, any
                                             ``sram_men``, ``read_valid[2]``
Register file      u_regs.u_cg         277   ``access``, ``solver_tap_we``, sample reset   exact
Active tap set     u_comp.u_taps_cg    96    ``swap``, sample reset                        exact
================== =================== ===== ============================================= =======

The register file gate opens on a solver tap write as well as on an
access, because the solver loads the shadow taps with no access. The gates
of the register file and the active tap set are also open while the sample
reset is asserted, because a simulation that starts with the reset already
asserted sees no edge of it and loads their reset values only on a clock
edge. The other gates need no such term. The BIST window is open in reset
through ``block_q``, and a capture register left at a power-up value either
opens the capture gate or is loaded before it has an effect.

Synthesis keeps all 19 gates and gives 30,904 cells against 31,382 for
release 1.1, because a register behind a gate needs no hold multiplexer.
Of the 3,668 flops, 495 stay on the free-running sample clock and 81 are on
``clk_ctrl``. Eight bits of the capture write register are constant and
are removed, so 161 flops remain behind the capture gate.

The following registers stay on the free-running clock, each for the
reason given.

======================================== ==================================================
Register                                 Reason
======================================== ==================================================
Request synchronizer, ``port_ack``       ``access`` is formed from them, and the handshake
                                         must follow ``reg_req`` in every clock.
``cal_start``, ``cal_abort``, ``swap``   Each pulse must fall in the next clock, in which
                                         no access opens the gate.
SAT                                      It sets on a clip with no register access.
BIST ``enable_q``, ``enable_delay``,     They form the BIST window. The chain has no
``block_q``                              reset, so that a reset cannot switch
                                         ``A_BIST_EN`` next to an access, and must flush
                                         from any power-up state. ``block_q`` needs its
                                         clearing edge after a reset.
Wrapper ``read_q``                       It is the enable of the read register's gate.
Capture ``read_valid``, ``read_select``  ``read_valid[0]`` must fall in the clock after a
                                         read, in which the gate may be closed.
Compensator pipeline, delay lines        They carry the stream.
======================================== ==================================================

16.3 BIST window
----------------

The BIST controller forms the window from its enable chain:
``bist_window = block_q | enable_q | (|enable_delay)``. It is high from the
clock after ``bist_en`` rises until the edge after the wrapper stages have
taken the 0 of ``bist_en``. ``block_q`` is set by the sample reset and
clears at the first edge after the chain has flushed, so from any power-up
state the wrapper stages are clocked through the reset and take
``A_BIST_EN`` = 0 before the window closes. A window that ended with the
controller's fall of ``bist_en`` would leave ``A_BIST_EN`` at 1 in every
macro, and every capture and solver access after a memory test would be
ignored. Each wrapper asserts in simulation that ``A_BIST_EN`` equals its
``bist_en`` input of the clock before, from the clock after the first edge
with ``block`` high.

Notes on the kinds in the table of 16.2:

1. Exact for ``A_BIST_EN`` and ``A_BIST_MEN``, which are 0 at the last edge
   of the window. The other BIST pins can differ from release 1.1 while the
   window is closed and in its first clocks, because the controller's
   input stage is gated too. The macro ignores them while ``A_BIST_EN`` is
   0.
2. The input stage takes the BIST ports only in the window. The first
   access is enabled three edges after the window opens, and outside the
   window no access is enabled, so only the BIST pins of note 1 see the
   stage. The read
   return is exact, because the last read that the window allows reaches
   ``bist_rdata`` at the edge at which the wrapper stages take
   ``A_BIST_EN`` = 0.
3. ``det_q`` is loaded only while the gate is open, so it can differ from
   release 1.1 outside a capture. Only a take reads it, and ``waiting``
   holds the gate open at the edge before the first take. ``sram_wen`` and
   ``sram_ren`` are set only together with ``sram_men``, so ``sram_men``
   alone stands for a request register that must clear. The other capture
   registers are exact.

16.4 Estimate
-------------

A scan flop on the free-running clock draws about 5.3 uW at 122.88 MHz
whatever its data does. The plan gates 1,317 flops that hold during the
workload (four wrappers of 109 flops, two of 108, 123 in the BIST
controller, 169 in the capture unit, 277 in the register file and 96 in the
active tap set), which saves about 7.0 mW of flop power. The leaf buffers
under each gate stop as well, which the estimate takes as 1.0 to 3.0 mW,
since the gates' own clock pins and the taps to the SRAM clock pins stay
on the free-running tree. From 19.1 mW the estimate is 9.1 to 11.1 mW,
against the target of 12.0 mW.

16.5 Measured result
--------------------

Sign-off's power check of the routed layout gives 9.69 mW on the
workload at the typical corner, against 19.10 mW for release 1.1 and the
estimate of 9.1 to 11.1 mW. The clock power falls from 4.62 to 2.17 mW.
The table below sums sign-off's instance report by group, for the
release 1.1 layout and for the layout of the release 1.2 release run
(run record *Release 1.2 run*).

==================================== ============ ============
Group                                Release 1.1  Release 1.2
==================================== ============ ============
Flops, SRAM wrappers                 3.49 mW      0.05 mW
Flops, register file                 1.49 mW      0.05 mW
Flops, capture                       0.94 mW      0.08 mW
Flops, BIST controller               0.68 mW      0.03 mW
Flops, compensator                   4.68 mW      4.16 mW
Flops, other units                   0.18 mW      0.17 mW
Clock gates                          0.01 mW      0.04 mW
Clock tree buffers                   4.61 mW      2.11 mW
Compensator logic                    2.20 mW      2.19 mW
Other logic and buffers              0.84 mW      0.83 mW
Total                                19.10 mW     9.69 mW
==================================== ============ ============

The gated flops hold their clock pins still, so the four gated groups
fall from 6.59 to 0.20 mW, and the active tap set saves the 0.52 mW by
which the compensator's flops fall. The 1,309 gated flops of the netlist
(the capture's eight constant bits are removed) thus save 6.90 mW, the
5.3 uW each that the estimate took. The clock tree saves 2.5 mW, in the upper half of
the estimate's 1.0 to 3.0 mW, because the gated subtrees stop whole and
the always-on tree has fewer, fuller leaves (section 13). The compensator's
pipeline, delay lines and logic, 6.35 mW, now make up two thirds of the
block's power.

17. Speed grade
===============

17.1 Plan
---------

Release 1.3 runs ``clk_sample`` at 153.6 MHz (6.510 ns) with the RTL,
outline, pins, floorplan, clock gates and scan chains of release 1.2.
Uncertainty, corners, derates, the control and shift clocks and every port
budget in ns stay as they are, and every crossing, lockup and reset bound
is the sample period. The constraints of the grade are listed below.

=============================== ================ ================
Item                            Release 1.2      Release 1.3
=============================== ================ ================
``clk_sample`` period           8.138 ns         6.510 ns
Crossing and lockup bounds      8.138 ns         6.510 ns
Power on the workload, typical  at most 12.0 mW  at most 13.3 mW
=============================== ================ ================

The power bound is release 1.2's 9.695 mW scaled by frequency, 12.12 mW,
plus a tenth for cells that the faster clock upsizes. Synthesis, repair
and the clock tree aim at the new period from the first run. A pipeline
stage in the solver or correlator would change only the calibration's
length in clocks (interface document, section 2.4), and none in the
compensator is allowed, since its latency of 8 clocks must hold. SRAM
reads close by the clock advance of section 13, never by a multicycle
path.

17.2 Measured result
--------------------

Sign-off of the routed layout gives +0.110 ns of setup slack at the slow
corner, on the worst 512x32 read, and +0.053 ns of hold, in both modes at
every corner. No RTL change was needed, so the calibration length is that
of release 1.2. Power on the workload at the typical corner is
12.66 mW, of which 2.99 mW is clock power. The flops scale with the
frequency, and the faster grade adds 0.54 mW of repair buffers, larger
cells and tree buffers over release 1.2 scaled. The run record *Release
1.3 run* gives the figures by group.

18. Spare cells
===============

18.1 Plan
---------

Release 1.4 is release 1.3 with spare cells in the base layers, so that a
later functional change can be made in the metal and via layers alone.
RTL, function, ports, pins, outline, period, port budgets, the SRAM row,
the compensator's slices, the clock gates and the scan chains are those
of release 1.3. The spares stand in clusters of two kinds, listed below
with their Liberty areas.

=================== ============================================================ ======= ==========
Cluster             Cells                                                        Cells   Area (um2)
=================== ============================================================ ======= ==========
Logic               2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1``, ``xor2_1``,        14      130.6
                    ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4``, 3 ``tielo``
Control             a logic cluster, 2 ``sdfrbp_1`` and a fourth ``tielo``       17      275.7
=================== ============================================================ ======= ==========

Every spare input is tied low by a tie cell of its own cluster, and each
tie cell drives at most 8 pins, the Liberty fanout limit. Outputs are left
open. A spare flop's D, scan input, scan enable and reset are tied low, so
it holds 0. Its clock pin hangs on the clock of the unit that its cluster
stands in, behind that unit's clock gate where it has one, so that a used
spare flop is timed and needs no new clock wire. The spare flops stay off
the scan chains, since they are placed after stitching.

The clusters stand in three regions, the west region at full height and
the strips under each size of SRAM, up to the halo. Each region holds
three rows of clusters, upright in the west region, with a pitch of
150 um along the row and every other row offset by half a pitch. For a
region of depth H across the rows, the rows are spaced (H + 75 um) / 3
apart and the outer rows stand half a spacing less 37.5 um from the
region's edge. A register midway between two rows is then as far from a
cluster as a register at the edge, at most half a spacing plus 37.5 um.
The offset rows gain a cluster at each end, pulled 12 um inside the
region. The regions give the counts below.

====================== =================== ========= ========== ============
Region                 Size (um)           Spacing   Clusters   Bound (um)
====================== =================== ========= ========== ============
West, upright rows     374.16 x 585.90     149.7     13         112
Under the 256x32 SRAMs 853.44 x 462.08     179.0     19         127
Under the 512x32 SRAMs 1,701.84 x 389.52   154.8     37         115
Total                                                 69
====================== =================== ========= ========== ============

Twelve of the clusters are control clusters: two over the register port,
on ``clk_ctrl``, four over the register file, behind its clock gate, and
six over the solver's sequencer, behind the solver's clock gate. The
solver's registers served are its own with an asynchronous reset, outside
the divider and the multiplier (section 8.6). Each unit's share is spread
from the unit's centre to its farthest register after global placement and
then improved by swapping targets, which leaves every such register within
238 um of a spare flop on its own clock. The flops' bound is 300 um, and
the logic kinds' bound is 150 um from every functional register.

The 69 clusters hold 1,002 cells and 10,756 um2, 0.63% of the core, and
take utilization from 55.9% to about 56.6%. Logic spares draw leakage
only. The 24 spare flops load gated or slow clocks, so the spares' share
of power on the streaming workload is estimated at no more than 0.2 mW,
within the 0.64 mW left below the goal of 13.3 mW.

The logic spares, their tie cells and tie nets are kept from repair
(dont_touch). The spare flops are not, because the tree builder must
connect their clock pins. Every spare is fixed in place before repair.

18.2 Measured result
--------------------

The routed layout holds the 69 clusters as planned, 1,002 cells, and
37,868 cells of the design's own, against 37,409 in release 1.3, mostly
repair buffers of the new places. Every functional register is within
132.6 um of a spare of each logic kind, and every control register within
235.0 um of a spare flop, of which the register file's within 167.0 um
and the register port's within 181.1 um. Utilization of the routed layout
is 56.9%. Sign-off gives +0.195 ns of setup slack at the slow corner and
+0.040 ns of hold, in both modes at every corner. Power on the workload
at the typical corner is 12.53 mW, of which the spares draw 0.007 mW and
the clock 2.84 mW, against 12.66 mW for release 1.3. The run record
*Release 1.4 run* gives the figures by group.

18.3 Used and free spares
-------------------------

A metal-only change puts spares to use by connecting their pins to
functional nets. A spare counts as used when one of its outputs drives a
pin or a port, and as free otherwise. The spares' own check holds each
spare to the rules below.

=============== ===========================================================
Spare           Rule
=============== ===========================================================
Free            Every input but the clock on a tie cell of its own cluster,
                and no output on a net.
Used gate       Every input on a functional net with a driver, none on a
                tie net or open, and each output the only driver of its net.
Used flop       D on a functional net with a driver. Reset on a functional
                net or held high by a tie cell. Scan input and scan enable
                both on their tie, off the chains, or both on functional
                nets. Clock on its unit's tree, as when free.
=============== ===========================================================

A gate that would keep one input at a constant, such as a ``mux2_1`` with
a tied data input, is therefore not a valid use, and the change must take
an inverter or ``nand2_1`` instead. The reach bounds of section 18.1 stay
judged on every spare as placed. Beside them the check reports the used
spares by cluster, the used and free spares of each kind, and the worst
distance from a functional register to the nearest free spare of each
kind, and from a control register to the nearest free spare flop. Those
distances give what a later change can still count on, and are not
judged.

19. Release 1.5
===============

19.1 Change
-----------

Release 1.5 is release 1.4 with the command CLEAR in CTRL[5] and the
revision 0x02 in ID[15:8]. CLEAR clears DONE, ERROR and the error code
while the solver is idle, so that software can acknowledge the outcome of
an ABORT, a refused START or a solver error without starting a new
calibration, and the revision tells software whether the command exists.
The interface document, sections 2.2 and 2.3, gives the rules at the
register port. Release 1.5 replaces release 1.4 at 153.6 MHz.

The release is made on release 1.4's routed layout in Metal1 to Metal5
and Via1 to Via4 alone, so a chip on release 1.4's base wafers takes it
with new masks of those layers only. It uses 23 of release 1.4's spare
cells. No cell is added, removed, resized or moved, and the fill stays as
it is. TopVia1 and TopMetal1 with the supply grid and pins, TopMetal2 and
every layer below Metal1 are those of release 1.4. The RTL changes are
listed below.

=================== ========================================================
Module              Change
=================== ========================================================
``iqc_regs``        New output ``status_clear`` = ``ctrl_write`` and
                    ``port_wdata[5]`` and not ``solver_busy``
``iqcal``           ``solver_clk_en`` = ``solver_busy`` | ``cal_start`` |
                    ``status_clear``, the enable of ``u_solver_cg``
``iqc_solver``      New input ``clear``, which clears ``done``, ``error``
                    and ``errcode`` last in the sequencer's clocked block,
                    so it wins over every other write of them at its edge
``iqc_pkg``         ``ID_VALUE`` with the revision 0x02
=================== ========================================================

19.2 Decode in the access clock
-------------------------------

START and ABORT reach the solver as pulses registered on the free-running
sample clock (``cal_start`` and ``cal_abort``, section 16.2), because each
must fall in the clock after the access. A registered CLEAR would need a
spare flop on that clock, and release 1.4 has none. Its spare flops hang
behind the register file's gate, behind the solver's gate or on
``clk_ctrl`` (section 18.1), and a flop behind a gate is clocked only
while the gate is open. A flop behind the register file's gate would load
the pulse at the access edge and keep it, because the gate closes after
the access. A flop behind the solver's gate cannot open the gate that
clocks it, and ``clk_ctrl`` is asynchronous to the sample clock.

CLEAR is therefore decoded in the access clock from the CTRL write
strobe, write data bit 5 and BUSY, and reaches the solver in that clock.
It opens the solver's clock gate for the edge at which the register file
takes the write, and holds the D inputs of the status registers at 0 for
that edge. A START of the same write is taken one edge later, as without
CLEAR.

19.3 Gates on spare cells
-------------------------

A fresh synthesis of the patched RTL builds the changed cones anew, with
other gates and names: read data bits 8 and 9 over the whole read
multiplexer, the solver's fail-priority logic with the 32-bit PIVOT_MIN
compare, and the gate enable. Its difference from release 1.4's netlist
is hundreds of gates, many of kinds that no cluster holds (design review,
row 5.U1). The change is therefore written against release 1.4's netlist.
Each changed endpoint keeps its old driver net, called D or GATE below,
and gains only the new term, built from spare kinds and named by release
1.4's nets.

.. code-block:: text

   clear        = ctrl_write and wdata[5] and not busy
   GATE'        = GATE or clear                         u_solver_cg
   D'           = D and not clear                       done, error, errcode[0] to errcode[3]
   rdata[8] D'  = D and not (access and ID select)
   rdata[9] D'  = D or (access and ID select)

Synthesis kept ``errcode[3]`` in release 1.4 although no code sets it, so
six status registers change. The read data register ``port_rdata`` loads
``read_value`` in an access, so its D in release 1.4 is
``access ? read_value : Q``. The read terms therefore act only in an
access to address 0x00, where bits 9 and 8 turn from 01 to 10. The gates
take five functional nets of release 1.4: the inverted CTRL write strobe
``u_regs/_1111_`` (an input of the START pulse's ``nor3``), ``busy``,
``port_wdata[5]``, the access strobe ``u_regs/_0003_`` and the ID select
``u_regs/_0328_`` of the read multiplexer. A spare with a tied input is
not a valid use (section 18.3), so each changed register takes an
inverter and a two-input gate in place of a ``mux2_1``. The 23 gates are
listed below. They take 11 ``inv_2``, 4 ``nand2_1`` and 8 ``nor2_1``
spares.

=============== ===== ================================== ===============================
Gate            Kind  Output                             Drives
=============== ===== ================================== ===============================
idle_write      nor2  ctrl_write and not busy            clear_n
clear_n         nand2 not clear                          clear, gate_enable
clear           inv   ctrl_write and wdata[5] and not    the six status gates
                      busy
gate_old_n      inv   not GATE                           gate_enable
gate_enable     nand2 GATE or clear                      GATE of ``u_solver_cg``
done_old_n      inv   not D                              done_next
done_next       nor2  D and not clear                    D of ``done``
error_old_n     inv   not D                              error_next
error_next      nor2  D and not clear                    D of ``error``
errcode0_old_n  inv   not D                              errcode0_next
errcode0_next   nor2  D and not clear                    D of ``errcode[0]``
errcode1_old_n  inv   not D                              errcode1_next
errcode1_next   nor2  D and not clear                    D of ``errcode[1]``
errcode2_old_n  inv   not D                              errcode2_next
errcode2_next   nor2  D and not clear                    D of ``errcode[2]``
errcode3_old_n  inv   not D                              errcode3_next
errcode3_next   nor2  D and not clear                    D of ``errcode[3]``
id_read_n       nand2 not (access and ID select)         id_read, rdata9_next
id_read         inv   access and ID select               rdata8_next
rdata8_old_n    inv   not D                              rdata8_next
rdata8_next     nor2  D and not id_read                  D of ``port_rdata[8]``
rdata9_old_n    inv   not D                              rdata9_next
rdata9_next     nand2 D or id_read                       D of ``port_rdata[9]``
=============== ===== ================================== ===============================

Each gate is mapped onto the free spare of its kind nearest to its loads
in sum, from the registers back to their sources. The layout netlist is
proved equal to the synthesis of the patched RTL and to the patched RTL,
and release 1.4's netlist must be found different from that synthesis at
``reg_rdata``.

19.4 Solver clock edges while idle
----------------------------------

A CLEAR gives the solver one clock edge while it is idle. At that edge
the sequencer issues no step, the step tags are clear, and its strobes and
SRAM enables stay low, so the sequencer, the accumulator, the operand
registers, the working value, the divisor and the solved taps hold. The
registers below load all the same. None of them reaches an output.

========================== ==================================== ====================================
Register                   At a CLEAR edge                      Reason it is harmless
========================== ==================================== ====================================
``u_solver.rdata_q``       Reloads the output of the            Every use of ``rdata_q`` belongs to
                           normal-matrix SRAM ``u_sram_norm``,  a step whose own read word it took
                           which the empty step tags select.    at the edge before, so no
                                                                calibration uses a value loaded
                                                                before it.
``u_solver.u_mac.product`` Reloads the product of the held      The accumulator takes the product
                           operands.                            only for an add or subtract step,
                                                                and by then it has been formed
                                                                again from that step's operands.
``u_solver.u_divider``     After a calibration has ended        The idle state ignores the
                           inside a division (an ABORT in a     divider's done. Every division of a
                           division wait), the divider stops    calibration begins with a start,
                           in the middle of it. Each CLEAR      which restarts the divider from any
                           steps it once, up to its finish      state (section 8.6), and without
                           state, which loads the quotient and  CLEAR the first edges after the
                           sets done. Done then stays high      next START make the same steps.
                           while the clock is stopped.
========================== ==================================== ====================================

The divider's registers that change are ``state``, ``count``,
``remainder``, ``shift``, ``quotient``, ``done`` and ``overflow``.

The solver's gate keeps ``scan_en`` as its test enable, so scan shift
clocks the solver as before.

19.5 Layout and timing
----------------------

The change stage works on release 1.4's routed database, which make
builds from the tree. It takes the used inputs off their tie nets, connects the spares'
pins to the functional nets, and lifts dont_touch from the used spares
only. It then destroys the wires of the touched nets alone and routes
them again on Metal2 to Metal5 with the incremental global route and the
detailed route. The change touches the 47 nets below.

===== =================================================================
Count Nets
===== =================================================================
23    Outputs of the new gates
9     Register D nets and the solver gate's GATE net, which lose their pin
5     Functional nets that gain a load: ``u_regs/_1111_``, ``busy``,
      ``port_wdata[5]``, ``u_regs/_0003_`` and ``u_regs/_0328_``
10    Tie nets that lose spare inputs
47    Total
===== =================================================================

The new paths start at the request synchronizer and ``port_ack``, at the
register port's address and data registers and at BUSY, and pass the
access logic and the CTRL write strobe into the spare gates. They end at
the six status registers, the two read data registers and the GATE pin of
the solver's clock gate. The gate path is the tightest. The gate hangs on
the always-on tree near its root, early enough for its own subtree
(section 13), so its clock edge comes well before that of ``port_ack``
and the path loses the difference from its period. The paths from the
register port's registers on ``clk_ctrl`` are bounded at one sample
period, like every path of a request into the sample domain.

19.6 Measured result
--------------------

The run record *Release 1.5 run* gives the spare cell, cluster and
distance to its loads of each gate, the nets rerouted against the 47 that
the change touches, the setup and hold of the new paths by corner and
mode, the frozen figures, and the mean clock arrivals and the LEF against
release 1.4.

20. Release 1.6
===============

20.1 Change
-----------

Release 1.6 is release 1.5 with the sample reset asserted as well as
released through its two synchronizers, on ``clk_sample`` and on
``clk_ctrl`` (section 9). The control reset is unchanged. No register,
port, latency or command changes, and ID keeps the revision 0x02 of
release 1.5. Release 1.6 replaces release 1.5 at 153.6 MHz.

=================== ========================================================
Module              Change
=================== ========================================================
``iqc_reset_sync``  Parameter ``SYNC_ASSERT``: when 1, the pin feeds the
                    first flop's D and neither flop has a clear
``iqcal``           ``u_sample_rst_sync`` and ``u_sample_rst_ctrl_sync``
                    with ``SYNC_ASSERT`` = 1
=================== ========================================================

20.2 Layout
-----------

The release is made on release 1.5's routed layout in Metal1 to Metal5
and Via1 to Via4 alone, with no spare cell. In each of the two
synchronizers, the first flop's D leaves the constant high net that it
held for the reset net from ``rst_sample_n``, and both flops' RESET_B
leave the reset net for that constant net. Six pins of four flops move
between four nets, whose wires alone are routed again. Every cell, the
fill, TopVia1, TopMetal1 and every layer below Metal1 are those of
release 1.5.

The reset wires stay bounded at one sample period from the pin, now to
the first flops' D. The clear leaves each synchronizer just after its
clock edge and reaches the registers of the sample domain through the
reset tree, at the slow corner up to 3.4 ns later. The paths on from the
cleared registers to the registers and clock gates that the reset does
not clear are timed by an own report (``make reset-timing``), since
sign-off stops at the clear pins: on ``clk_ctrl`` each meets its next
edge, and on ``clk_sample`` each meets its second edge, as section 9
states. The run record *Release 1.6 run* gives the figures.


21. Release 1.7
===============

21.1 Change
-----------

Release 1.7 is release 1.2 with the change of release 1.6 (section
20.1): the sample reset asserted as well as released through its two
synchronizers, on ``clk_sample`` and on ``clk_ctrl`` (section 9). It
keeps release 1.2's function, registers, 8.138 ns clock, clock gating
and revision 0x01, and has neither the CLEAR command nor the spare cells
of releases 1.4 to 1.6. Release 1.7 replaces release 1.2 at 122.88 MHz.

21.2 Layout
-----------

The release is made on release 1.2's routed layout in Metal1 to Metal5
and Via1 to Via4 alone. Release 1.2 has no spare cells, and the change
needs none: in each of the two synchronizers, the first flop's D leaves
the constant high net that it held for the reset net from
``rst_sample_n``, and both flops' RESET_B leave the reset net for that
constant net. In release 1.2 both synchronizers hang on one reset net
and one constant net, so six pins of four flops move between two nets,
whose wires alone are routed again. Every cell, the fill, TopVia1,
TopMetal1 and every layer below Metal1 are those of release 1.2.

The own report of the paths through the cleared registers (``make
release-1.7-reset-timing``) finds, at the slow corner, that the front
end's paths on ``clk_ctrl`` meet their next edge and that those on
``clk_sample`` meet the second edge after the domain enters reset, as
section 9 states, some of them missing the first. The paths from the
reset into the register file's read data meet the first edge at both
corners, so the order of the clears at its load strobe, which is
``port_ack``'s first in this layout, does not reach the read data. The
run record *Release 1.7 run* gives the figures.

