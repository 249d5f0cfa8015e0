=======================
iqcal: interface
=======================

1. Ports
========

The ports are listed below. Every data port is registered at the block
edge.

=============== ===== ====== ============ =========================================
Port            Dir   Width  Clock        Function
=============== ===== ====== ============ =========================================
clk_sample      in    1                   sample clock, 153.6 MHz
clk_ctrl        in    1                   control clock, 40 MHz
rst_sample_n    in    1      async        sample-domain reset, active low
rst_ctrl_n      in    1      async        control-domain reset, active low
tx_in_i         in    12     clk_sample   I from the upconverter
tx_in_q         in    12     clk_sample   Q from the upconverter
tx_out_i        out   12     clk_sample   corrected I to the DAC interface
tx_out_q        out   12     clk_sample   corrected Q to the DAC interface
det_data        in    12     clk_sample   detector ADC sample, unsigned
reg_req         in    1      clk_ctrl     register request
reg_write       in    1      clk_ctrl     1 for a write
reg_addr        in    8      clk_ctrl     register address
reg_wdata       in    32     clk_ctrl     write data
reg_ack         out   1      clk_ctrl     acknowledge
reg_rdata       out   32     clk_ctrl     read data, valid while reg_ack is high
bist_en         in    1      clk_sample   BIST mode for all six SRAMs
bist_sel        in    3      clk_sample   SRAM selected for the access
bist_men        in    1      clk_sample   access enable
bist_wen        in    1      clk_sample   write enable
bist_ren        in    1      clk_sample   read enable
bist_addr       in    9      clk_sample   word address
bist_wdata      in    32     clk_sample   write data
bist_bm         in    32     clk_sample   bit write mask, 1 writes the bit
bist_rdata      out   32     clk_sample   read data
scan_en         in    1      tester       scan shift enable
scan_mode       in    1      tester       scan test mode
scan_in         in    8      tester       scan chain inputs
scan_out        out   8      tester       scan chain outputs
=============== ===== ====== ============ =========================================

2. Register port
================

2.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_ctrl``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It
holds them until ``reg_ack`` rises, then lowers ``reg_req``. The block lowers
``reg_ack`` after ``reg_req`` falls. ``reg_rdata`` is valid while ``reg_ack``
is high. A new request may be raised once ``reg_ack`` is low. The front end
takes a request only when the sample domain has dropped the acknowledge of
the previous one, so a request raised early waits and is not lost.

2.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read as 0 and ignore
writes. Bits outside a register's fields read as 0 and ignore writes. Taps
read sign-extended to 32 bits, and a tap write takes bits [11:0].

======= ============ ==== ============ ==============================================
Address Name         Type Reset        Content
======= ============ ==== ============ ==============================================
0x00    ID           RO   0x1AC002xx   [31:16] 0x1AC0, [15:8] revision (release 1.5),
                                       [7:0] TAPS
0x01    CTRL         RW   0x00000008   [0] START, [1] ABORT, [2] SWAP (write 1, read 0);
                                       [3] AUTO_SWAP; [4] SAT_CLEAR (write 1, read 0,
                                       release 1.1); [5] CLEAR (write 1, read 0,
                                       release 1.5)
0x02    STATUS       RO   0x00000000   [0] BUSY, [1] DONE, [2] ERROR, [3] SAT (release
                                       1.1), [7:4] error code, [12:8] point being
                                       measured, which keeps its last value from the
                                       end of the measurements until the next
                                       accepted START or the sample reset
0x03    NPOINTS      RW   8            [5:0] frequency points, TAPS to 32
0x04    FSTART       RW   0x020000     [23:0] tone-1 increment of point 0
0x05    FSTEP        RW   0x020000     [23:0] tone-1 increment step
0x06    BEAT         RW   0x008000     [23:0] tone-2 increment minus tone-1 increment
0x07    LEVEL_HI     RW   0x700        [10:0] first drive level
0x08    LEVEL_LO     RW   0x380        [10:0] second drive level
0x09    CAP_DELAY    RW   64           [15:0] clocks from first generator sample to capture
0x0A    PIVOT_MIN    RW   0x00010000   [31:0] least LDL pivot, signed, scale 2^20
0x10+m  ACTIVE_QQ    RO   identity     active Q-over-Q tap m, m < TAPS
0x18+m  ACTIVE_QI    RO   0            active Q-over-I tap m, m < TAPS
0x20+m  SHADOW_QQ    RW   identity     shadow Q-over-Q tap m, m < TAPS
0x28+m  SHADOW_QI    RW   0            shadow Q-over-I tap m, m < TAPS
======= ============ ==== ============ ==============================================

The identity set is 0x400 at Q-over-Q tap 2 and 0 elsewhere. DONE, ERROR
and the error code are cleared by every START written while the solver is
idle, and by CLEAR (release 1.5). A START that is then refused for its
point count or for ``bist_en`` sets ERROR with its code.

SAT (release 1.1) is a sticky saturation flag. It is set in the clock
after the compensator writes a Q result that its saturation limited, at
either limit (section 3.1 of the specification: the rounded sum above 2047
or below -2048), and it then holds. A result that reaches a limit exactly,
or comes within one LSB of it, is not limited and does not set SAT.
Writing 1 to CTRL[4] (SAT_CLEAR) clears SAT; CTRL[4] reads 0 and its write
is taken whether or not the solver is busy, and a write to CTRL clears
nothing while its bit 4 is 0. Results written while the sample domain is
in reset (specification, section 9) do not set SAT. The sample reset
clears SAT; a control reset alone does not. In release 1.0, STATUS[3]
reads 0 and CTRL[4] has no effect.

CLEAR (release 1.5) acknowledges the outcome of a calibration, or of a
refused START, without starting another. A write of 1 to CTRL[5] that the
register file takes while the solver is idle, that is with BUSY low in the
sample clock before the edge at which it takes the write, clears DONE,
ERROR and the error code at that edge. The register file takes a write at
the second edge after the first edge that captures the front end's
request, one edge before the solver would take a START of the same write
(section 2.4), so the next access reads the three fields cleared. A CLEAR
written while BUSY is high is ignored, like the configuration writes. This
includes a CLEAR taken at the edge at which a calibration ends, because
BUSY is still high in the clock before it. CTRL[5] reads 0, and a write to
CTRL clears nothing while its bit 5 is 0.

CLEAR changes no other field. BUSY, SAT, the point field STATUS[12:8],
both tap sets and the other registers keep their values, except that a
CLEAR write also writes AUTO_SWAP from bit 3, as every CTRL write taken
while the solver is idle does (SAT_CLEAR's included). A write of 0x20
therefore clears AUTO_SWAP, and software that keeps the automatic swap
writes 0x28. The other bits of a CTRL write act as they do without
CLEAR. The resets are unchanged: the sample reset clears DONE, ERROR and
the error code, a control reset alone does not, and no request is taken
while the logic behind the port is in reset.

ID[15:8] is the revision, 0x01 in releases 1.0 to 1.4 and 1.7 and 0x02
in releases 1.5 and 1.6, so at ``TAPS`` = 4 ID reads 0x1AC00104 in the
first and 0x1AC00204 in the second. Release 1.7 is release 1.2 with the
reset change of release 1.6 and has no CLEAR. Where the revision is 0x01,
CTRL[5] has no effect, and software that must clear DONE and ERROR
without a START reads the revision first.

2.3 Requests that meet
----------------------

The outcome of each case where a request meets other activity is given
below. BUSY in this table is its value in the sample clock before the edge
at which the register file takes the write, so a START, SWAP, shadow tap or
configuration write taken at the edge at which a calibration ends is
ignored.

=================================================== ===============================================
Case                                                Outcome
=================================================== ===============================================
START while BUSY                                    ignored
START with NPOINTS below TAPS or above 32           refused, ERROR with code POINTS, also while
                                                    ``bist_en`` is high
SWAP while BUSY                                     ignored
SWAP while idle                                     shadow set copied to the active set at once
shadow tap write while BUSY                         ignored, so the solver's taps stand
configuration write (CTRL[3], 0x03 to 0x0A) while   ignored, because the solver reads the
BUSY                                                configuration throughout a calibration
shadow tap write while idle                         written
ABORT while BUSY                                    calibration ends, ERROR with code ABORT, except
                                                    in the last 2 TAPS + 2 clocks, while the taps
                                                    are written, where it is ignored
ABORT while idle                                    ignored
``bist_en`` high during a calibration               calibration ends, ERROR with code BIST, except
                                                    in the last 2 TAPS + 2 clocks, where it is
                                                    ignored (section 2.4)
START while ``bist_en`` is high                     calibration ends at once, ERROR with code BIST
START and SWAP in one write                         START acts, SWAP is ignored
``reg_req`` held high across a control reset        taken as a new request once the sample
                                                    domain has dropped its acknowledge
solver tap write and port tap write in one clock    the solver's write stands
SAT_CLEAR in the clock in which a clipped result    SAT stays set, since the clip wins over the
sets SAT (release 1.1)                              clear
SAT_CLEAR while BUSY (release 1.1)                  SAT is cleared; the calibration goes on
CLEAR while BUSY (release 1.5)                      ignored, like the configuration writes
CLEAR in the clock in which a calibration ends      ignored, because BUSY is still high, so the
(release 1.5)                                       DONE or ERROR of that calibration stands
CLEAR and START in one write (release 1.5)          CLEAR acts at the write's edge and START one
                                                    edge later, as a START alone, so a refused
                                                    START's ERROR and code stand and an accepted
                                                    START runs as before
CLEAR and SAT_CLEAR in one write (release 1.5)      both act
=================================================== ===============================================

2.4 Calibration time
--------------------

Calibration time is counted in rising edges of ``clk_sample``. Edge 0 is
the edge at which the solver takes START and BUSY rises. The front end
raises its request at the ``clk_ctrl`` edge that samples ``reg_req`` high
once the port is free (section 2.1). The solver takes a START or an ABORT
written to CTRL at the third edge after the first edge that captures the
front end's request, because the request passes a two-flop synchronizer
and a command register. A calibration that ends with DONE ends at edge L,
at which BUSY falls, so STATUS reads BUSY for L sample clocks. With
N = NPOINTS and D = CAP_DELAY, L is

.. code-block:: text

   L = (D + 2054) + (2 N - 1) max(D + 2054, 2063) + 2062
       + N (6 TAPS^2 + 25 TAPS + 104)
       + (8 TAPS^3 + 372 TAPS^2 + 250 TAPS - 6) / 3

The parts of L are listed below.

========================================================= ==========================================
Part                                                      Sample clocks
========================================================= ==========================================
First measurement, edge 0 to the start of its correlation D + 2054
Each further measurement, to the start of its correlation max(D + 2054, 2063), 2 N - 1 times
Correlation of the last measurement and its SRAM writes   2062
Errors, table rows and normal equations, per point        6 TAPS^2 + 25 TAPS + 104
Rest of the solver, with the tap writes and swap          (8 TAPS^3 + 372 TAPS^2 + 250 TAPS - 6) / 3
========================================================= ==========================================

A measurement lasts D + 2054 clocks when the capture sets its pace, which
is the case for D of 9 or more. Below that the correlation of the previous
measurement and its writes set the pace at 2063 clocks. For D of 9 or more
at ``TAPS`` = 4 the length is L = 2 N D + 4408 N + 4548, so 4 points at a
capture delay of 2061 take 38,668 clocks. An error or a ``bist_en`` ends a
calibration earlier.

For an ABORT, L is the length that the calibration would have without it.
An ABORT that the solver takes at an edge before edge L - 2 TAPS - 1 ends
the calibration at that edge. BUSY falls at that edge, ERROR is set with
code ABORT, and both tap sets are unchanged. An ABORT taken at edges
L - 2 TAPS - 1 to L, the last 2 TAPS + 2 clocks, in which the solver writes
the taps and requests the swap, is ignored. The calibration then ends at
edge L with DONE and the new taps.

``bist_en`` acts one edge after the block samples it. Sampled before edge
L - 2 TAPS - 2, it ends the calibration at the next edge with ERROR and
code BIST. First sampled at edges L - 2 TAPS - 2 to L - 1, it is ignored
like an ABORT in those clocks, and the calibration ends at edge L with DONE
and the new taps.

3. SRAM BIST
============

``bist_en`` switches all six SRAMs to their BIST port. ``bist_sel`` selects
the SRAM of an access: 0 is ``u_sram_meas``, 1 ``u_sram_norm``, 2 to 5
``u_sram_cap0a``, ``u_sram_cap0b``, ``u_sram_cap1a`` and ``u_sram_cap1b``; 6 and
7 select none. The solver SRAMs use ``bist_addr[7:0]``.

After a calibration, words 216 to 247 of ``u_sram_norm`` hold the solver's
working row and solution, and ``u_sram_meas`` holds the table values of the
last solve in place of the correlations.

The BIST ports are registered at the south edge and again beside each SRAM.
An access whose inputs are sampled at edge e is performed by the SRAM at
edge e + 2. The read data appears on ``bist_rdata`` from edge e + 4 on.

The SRAMs forbid an access in the clock before and after ``A_BIST_EN``
changes. The block holds both the functional and the BIST enables of every
SRAM low for those clocks, so the controller must leave ``bist_men`` low for
the two clocks before and the two clocks after each change of ``bist_en``.
An access requested in the clock in which the change of ``bist_en`` is
sampled, or in the two clocks after it, is not performed. The functional
enables stay off for as long as ``bist_en`` is high.
