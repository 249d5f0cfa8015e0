==========================
Release 1.2 clock tree run
==========================

1. Runs
=======

Release 1.2 gates the clocks of the registers that hold while the block
streams (specification, section 16.2), which leaves 495 registers of the
sample clock and 19 clock gates on the free-running tree. The layout is
placed and routed anew from that RTL, with the outline, pins and scan pin
places of release 1.1. The runs named below are these.

=================== ==================================================================
Run                 What was run
=================== ==================================================================
old RTL             the RTL with three gates, the flow of release 1.1 to the tree
                    stage, then the new tree, to the final stage and sign-off's
                    power, slack and electrical checks
trials              the tree stage alone on one placement, one setting changed
gated               the gated RTL, ``make finish`` from synthesis, then sign-off's
                    power, slack and electrical checks and its clocks check, each
                    with its own output folder, and the project's checks of the
                    layout
bisthold            the gated RTL with the BIST controller's gate hung higher and
                    hold repair at global route on missed ends only, from placement
                    to the final stage, then sign-off's power, slack, electrical and
                    clocks checks in one run, and the project's checks of the layout
=================== ==================================================================

2. Tree
=======

The tree of release 1.1 was built in one call with clusters of 60 um and
buffers 150 um apart. Its leaves drove 4 registers on average, and the
sample clock's tree was 16 levels deep with 1,165 buffers on the
placement of the three-gate RTL. Clusters of 120 um fill to the kit's
fanout limit of 8, and buffers up to 300 um apart keep the levels that
the strip's length needs and no more. The tree stage of the trials on
that placement gave the figures below, all with the SRAM advance of
section 3. The always-on tree's power is estimated at the typical corner
with every gate closed.

======================= =========== =========== =========== ============
Setting                 Buffers     Always-on   Estimate    Hold buffers
======================= =========== =========== =========== ============
60 um, 150 um           1,165       677         5.6 mW      158
120 um, 150 um          775         447         4.9 mW      145
120 um, 300 um          748         423         4.5 mW      102
======================= =========== =========== =========== ============

On the gated RTL, 80 um clusters and 200 um spacing gave more buffers and
more power, and 450 um spacing left the BIST controller's branch 0.2 ns
late, which took 216 hold buffers. 120 um and 300 um stand.

The tree builder builds the subtree below each gate in the same call and
hangs the gate on the always-on tree early enough for it:

.. code-block:: text

   [WARNING CTS-0927] clk_sample reaches a clock gate or divider 1190.9 ps before its last register.

A two-step build was tried first, with the gated trees built alone and
each gate hung back on the always-on tree by a buffer of its own. On the
three-gate RTL its always-on tree was about 0.7 mW lower by the estimate,
partly because every SRAM tap hung at the root. Its groups lay 0.31 ns
apart at the slow corner (correlator 2.37 ns, always-on 2.51 ns, solver
2.68 ns), where the single call keeps them within 0.06 ns, and its worst
setup path, inside the solver, was at +0.64 ns against +1.17 ns. The
single call stands. Each gate is moved to the centre of its registers
before the tree is built.

3. Hold
=======

Release 1.1 had 729 hold buffers, of which about 530 stood on the data,
mask and address pins of the SRAMs, most of them the BIST ones. Those
pins hold 0.78 ns after the clock at the slow corner, and the SRAM clock
was aimed 0.6 ns ahead of the registers against a flop clock-to-output of
0.36 ns. One such path before repair reads:

.. code-block:: text

      0.00    1.97 ^ u_sram_norm/bist_din_q[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.36    2.33 ^ u_sram_norm/bist_din_q[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
              1.56 ^ u_sram_norm/u_macro/A_BIST_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
      0.78    2.34   library hold time
              0.00   slack (VIOLATED)

The advance is now 1.0 ns. The paths into the SRAMs keep more than 3 ns,
and the read paths gain the 0.4 ns. On the three-gate placement the hold
buffers of the tree stage fell from 611 to 158 and setup slack rose from
+1.166 to +1.357 ns. Each SRAM's tap is an sg13g2_buf_2, since it drives
two clock pins of 3.8 fF, where release 1.1 had an sg13g2_buf_8.

The final layout of the gated RTL has 175 hold buffers. Of these, 83 stand
on the BIST controller's input registers, against 68 in release 1.1. The
BIST ports count from the register nearest the mean arrival, and after
routing the BIST controller's gated registers arrive 0.13 ns later than
the always-on mean at the slow corner and 0.06 ns at the fast one. A
step at the route stage that hung late gates again on the tree after
global routing took the BIST controller's registers to the mean and its
buffers to 17. It also moved the register file's registers a further
0.06 ns late and the last SRAM's tap later, which gave 191 hold buffers
at global route against 175 without it. It was left out.

The BIST controller's gate u_bist/u_cg hangs ten buffers deep on a branch
that runs east to x = 1,960 um and returns 200 um on a net of 640 um. Six
of the ten nets on its way are over 260 um long, most of them on Metal5,
and their routes lie within 4% of their half-perimeters. The placement
estimate, by which the tree is balanced, gives these nets 13 to 28% less
capacitance than extraction, so the stages that drive them come out 10
to 20 ps slower once routed. At the slow corner the gate's clock
pin arrives 0.105 ns later than at the tree stage, the always-on
registers 0.038 ns later. The slow corner's clock path to one BIST input
register, at the tree stage and then extracted, reads:

.. code-block:: text

   Cap    Slew   Delay   Time                         Cap    Slew   Delay   Time
   0.047  0.158  0.219   0.444 clkbuf_1_0_0   (buf_2)  0.054  0.181  0.237   0.459
   0.035  0.079  0.182   0.812 clkbuf_3_0_0   (buf_4)  0.048  0.098  0.200   0.862
   0.077  0.078  0.145   1.241 clkbuf_6_1_0   (buf_8)  0.102  0.098  0.156   1.328
   0.006  0.036  0.105   1.585 clkbuf_leaf_11 (buf_2)  0.006  0.037  0.106   1.691
   0.071  0.051  0.170   1.969 clkbuf_0_u_bist__0001_  0.099  0.061  0.177   2.081
                         2.324 u_bist/wdata_q[5]/CLK                          2.463

The tree stage now hangs the gate on the net ahead of the leaf buffer
that drove it alone, and removes that buffer (``CTS_GATE_ADVANCE``,
0.10 ns). The rest of the tree and the SRAM taps stay as they were:

.. code-block:: text

   cts: gate u_bist/u_cg hung on clknet_8_4__f_clk_sample, 1 buffers removed, clock 1.481 ns, was 1.586

With the gate moved alone, the BIST inputs still took 83 hold buffers.
Their paths meet hold at the fast corner by 0.07 to 0.15 ns at global
route before repair, and the router's hold repair padded every end near
its margin of 0.1 ns, met or not, so all 80 got a buffer. Hold repair at
global route now pads only the ends that miss, as the ECO stage already
did. Either change alone leaves the BIST inputs at 82 or 83 buffers at
global route, and both together give 24. In the run bisthold the BIST
controller's registers arrive 0.008 ns after the always-on mean at the
slow corner (2.343 ns) and 0.007 ns at the fast one (0.951 ns), and every
other group lies within 0.014 ns of where it was. The hold buffers of the
final layouts are counted below by the group of the register that they
pad.

=============================== ======= ========= ==========
Group                           Gated   Gate only bisthold
=============================== ======= ========= ==========
u_bist/u_cg, from bist_* ports  83      83        24
u_bist/u_cg, other paths        22      1         0
u_capture/u_cg                  19      19        15
clk_sample, always-on           18      19        19
clk_ctrl                        16      16        16
Other gated groups              9       16        14
SRAM pins                       5       0         0
No register found               3       1         0
Total                           175     155       88
=============================== ======= ========= ==========

Sign-off's power, slack, electrical and clocks checks passed on the
layout with the gate moved alone as well, at 9.689 mW, +1.521 ns of
setup and +0.030 ns of hold. The benches, equivalence, DRC, LVS and
the rest of sign-off were not run on either layout.

4. Setup
========

On the gated RTL the tree stage found no violation and left the
compensator's product paths at +0.53 ns, because repair ran with a setup
margin of 0. The launch and capture registers arrive within 1 ps of each
other, so the tree is not the cause:

.. code-block:: text

   PATH 0.532 u_comp/in_sel_q$_DFF_PP0_   2.298 -> u_comp/prod_q[2][22]$_DFF_P_   2.297

Repair after the tree and at global route now aims at +1.0 ns. In the
trial at the tree stage it resized 2,974 cells and removed 754 buffers
for 571, for 0.2% more area, and the final layout met setup by
+1.597 ns.

5. Figures
==========

Sign-off's figures of the four layouts are listed below. Power is on the
testbench's workload run at the typical corner, slacks are in ns.

=============================== ============ ============ ============ ============
Figure                          Release 1.1  Old RTL      Gated RTL    bisthold
=============================== ============ ============ ============ ============
Power                           19.1 mW      18.855 mW    9.706 mW     9.695 mW
Clock power                     n/a          4.300 mW     2.178 mW     2.171 mW
Setup, func slow                +1.056       +1.259       +1.597       +1.530
Hold, worst                     +0.063       +0.028       +0.030       +0.030
Tree buffers                    1,109        785          847          846
Hold buffers                    729          n/a          175          88
Placed cells                    35,936       35,424       34,933       34,879
=============================== ============ ============ ============ ============

Release 1.0 drew 4.6 mW in its clock tree. Tree buffers count the SRAM
taps and the control clock's delay buffers. The slacks of the gated
layout and of the run bisthold at every corner are listed below.

===== ======= ========== ========== ========== ==========
Mode  Corner  Setup      Hold       Setup      Hold
              gated      gated      bisthold   bisthold
===== ======= ========== ========== ========== ==========
func  slow    +1.597     +0.258     +1.530     +0.241
func  typical +2.913     +0.163     +2.981     +0.154
func  fast    +3.249     +0.092     +3.257     +0.092
shift slow    +18.205    +0.173     +18.159    +0.172
shift typical +18.590    +0.079     +18.564    +0.079
shift fast    +18.795    +0.030     +18.782    +0.030
===== ======= ========== ========== ========== ==========

In the run bisthold, sign-off's clocks check passed with a clock latency
of 2.266 ns, a skew of 0.287 ns, port skew of 0.186 ns and a clock-pin
slew of 63 ps at the typical corner. The figures of section 6 are those
of the gated layout.

Of the 847 tree buffers, 611 stand below the gates and stop in mission
mode. The power of the gated layout by part, from sign-off's list of
instances, is given below.

========================= ========== ==========
Part                      Instances  Power
========================= ========== ==========
u_comp                    6,034      6.333 mW
Tree buffers              847        2.142 mW
u_sram_*                  894        0.050 mW
u_capture                 636        0.077 mW
u_regs                    1,310      0.047 mW
u_bist                    321        0.029 mW
Clock gates               19         0.035 mW
u_gen, u_corr, u_solver   19,462     0.017 mW
Others                    5,416      0.976 mW
========================= ========== ==========

The always-on tree's 236 buffers draw 2.1 mW: 112 leaves about 1.0 mW,
and the trunk to the gates, the SRAM taps and the scattered always-on
registers the rest. The others are the cells that repair and scan added
at the top level (port, repair and hold buffers and the scan enable
tree), the register port and the synchronizers.

6. Clock latency by group
=========================

The clock report of the final layout gives the latency of each group on
the extracted wires, in ns. The gated groups not listed lie between those
shown.

=========================== ====== ============= ====== ============= ======
Group                       Pins   Slow          Spread Fast          Spread
=========================== ====== ============= ====== ============= ======
clk_sample, always-on       495    2.281-2.578   0.297  0.927-1.018   0.090
clk_ctrl                    84     2.226-2.303   0.076  0.919-0.950   0.031
Gate clock pins             19     1.125-1.959   0.834  0.449-0.793   0.344
SRAM clock pins             12     1.313-1.510   0.197  0.526-0.606   0.080
u_solver_cg                 1,035  2.314-2.428   0.114  0.944-0.979   0.036
u_corr_cg                   594    2.362-2.406   0.043  0.964-0.983   0.020
u_regs/u_cg                 279    2.379-2.447   0.069  0.962-0.995   0.034
u_capture/u_cg              161    2.367-2.471   0.104  0.967-1.012   0.045
u_bist/u_cg                 123    2.449-2.483   0.034  0.997-1.010   0.013
u_comp/u_taps_cg            96     2.407-2.414   0.007  0.990-0.994   0.004
u_sram_cap0b/u_read_cg      32     2.491-2.494   0.003  1.020-1.022   0.002
=========================== ====== ============= ====== ============= ======

Sign-off's clocks check passed with a clock latency of 2.275 ns, a skew
of 0.291 ns, port skew of 0.180 ns and a clock-pin slew of 64 ps at the
typical corner.

7. Checks, and what was not run
===============================

The project's checks of the layout passed on the final database:

.. code-block:: text

   check_floorplan: all checks pass in build/pnr/final.def
   measure_slices: all 168 slice registers within two rows of their scripted places in build/pnr/final.def
   COMP PASS every path of the 562 compensator registers meets setup at the slow corner, worst 1.610 ns
   SCAN PASS 8 chains shift 3668 flops, every bit out after exactly its chain length
   CLOCK PASS mode func corner slow (and fast, and the shift mode at both)
   TM2 PASS no shape on TopMetal2 (14 layers) in iqcal

Global routing ended without overflow, and the router and the ECO
stage's check found no violation. The whole sign-off was not run, so the
benches, equivalence, gate-level simulation, DRC, LVS, the frozen pins
and the power goal are not checked on this layout. The views were not
built.
