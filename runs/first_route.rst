=============================
First routed layout at TAPS 4
=============================

1. Run
======

This is the first run from the netlist to the merged GDS, after ``TAPS``
was set to 4. Synthesis gave 31,396 cells, 3,666 of them registers, and
855,488 um2 with the SRAMs. The scan swap raised that to 908,842 um2, so
the outline was sized again: 908,842 / 0.53 = 1,714,796 um2, at 5:1 a
height of 585.6 um, which is 155 rows (585.90 um) by 6,103 sites
(2,929.44 um). The scan netlist fills 53.0% of that core. The SRAM row of
2,550.24 um leaves a west region of 379.20 um. The die is 2,949.60 x
608.58 um.

The stages from the netlist to the GDS took about 30 s on six threads.

2. Results by stage
===================

The figures of each stage are given below. Slacks are in ns, setup at the
slow corner with 5% OCV and the uncertainty, hold the worst of slow and
fast.

============ ======== ========== ========== ========== ======= ===============================
Stage        Cells    Setup WNS  Setup TNS  Hold WNS   Util    Note
============ ======== ========== ========== ========== ======= ===============================
floorplan    31,396   n/a        n/a        n/a        53.0%   scan flops swapped in
placement    34,204   +0.560     0.000      -0.587     54.0%   hold repaired behind the tree
clock tree   35,475   +1.082     0.000      +0.100     55.1%
global route 35,842   +1.093     0.000      +0.100     55.2%   overflow 0
final        35,842   +1.095     0.000      +0.075     55.2%   extracted, 0 DRC, 0 antenna
============ ======== ========== ========== ========== ======= ===============================

The sample clock's tree has a latency of 2.14 to 2.21 ns and 66 ps of
skew, the control clock's 0.57 to 0.60 ns before its root delay. Fourteen
buf_2 at the root bring the control clock to within 0.043 ns of the
sample clock's mean arrival.

.. code-block:: text

   cts: register clock mean arrival 2.311 ns over 3666 flops, SRAM target 1.711 ns
   cts: u_sram_cap0a/u_macro    clock arrival 1.759 ns
   cts: u_sram_norm/u_macro     clock arrival 1.703 ns

The SRAM clocks arrive 0.49 to 0.61 ns ahead of the registers' mean.

The global route ended with no overflow, before and after the repair on
global routes.

.. code-block:: text

   Total          1023080        270833           26.47%             0 /  0 /  0

The detailed route went from 308 violations after the first pass to 0
after the fifth, and cured 70 antenna violations with 74 jumpers. The
wire length is 1,974,330 um with 276,681 vias.

3. Sign-off on the first routed layout
======================================

The first sign-off run of timing and electrical checks (before the last
two fixes below) gave the following.

.. code-block:: text

   fail port_buffers: 138 ports meet logic with no buffer or pad between
   fail setup/func/slow_1p08V_125C: -2.0719 ns, bist_wdata[30] to u_bist/wdata_q[30]$_DFF_P_/D
   fail hold/shift/slow_1p08V_125C: -1.443 ns, u_regport/port_req$_DFFE_PN0P_/Q to u_regs/u_req_sync/meta$_DFF_PP0_/D

The setup miss came from the route and finish stages, which read the
constraints without the built tree, so their port budgets counted from
the ideal clock edge and not from the mean arrival, 2.3 ns later. Those
stages now read the constraints as the clock tree stage does. The hold
miss is the shift mode, where both clock ports carry the tester clock and
the control clock's tree arrived 1.7 ns before the sample clock's. The
control clock is now delayed at its root to the sample clock's mean
arrival. The ports now get buffers after placement.

=========================================== ============ ============
Sign-off item                               Before       After
=========================================== ============ ============
setup, func, slow (ns)                      -2.072       +1.104
hold, worst mode and corner (ns)            -1.443       +0.036
ports without a buffer                      138          0
=========================================== ============ ============

The delay cells' nets were at first named like the cells, and the
parasitics check then took 14 of them as unrouted. They were renamed.

The first gate-level shift through the chains then failed, since the
stitch left the old scan_out tie and its buffer driving a net that kept the
port's name. The stitch now removes that cone once nothing reads it, and
the shift passes.

.. code-block:: text

   SCAN chains 8, flops 3666, mean 458.2, shortest 458, longest 459, largest deviation 0.2%
   SCAN PASS 8 chains shift 3666 flops, every bit out after exactly its chain length

4. Checks on the final layout
=============================

The checks run on the final layout are listed below.

====================================================== =========================================
Check                                                  Result
====================================================== =========================================
floorplan and scan check on the final DEF              all pass
slice registers against their scripted places          168 of 168 at their places
gate-level scan shift through every chain              pass, 458 or 459 flops a chain
equivalence of the placed and final netlists to RTL    equivalent, scan_en held at 0
sign-off placement, macros, grid, antenna, routing     pass
sign-off parasitics, slack, clocks, electrical         pass, setup +1.104 ns, hold +0.036 ns
sign-off DRC (main and extra rules) and LVS            pass, SRAMs as black boxes
own static drop, sources at the straps' south ends     1.34% VDD, 1.30% VSS (limit 2%)
====================================================== =========================================

The drop figure uses the router's default activity (45 mW at the slow
corner), so it is an estimate. Power and the static drop under the
testbench's workload were not run.

5. Detector input registers at the east edge
============================================

The plan puts the ``det_data`` input registers in the last 80 um of the
east edge. The placer leaves them about 220 um inside it, next to the rest
of the capture logic. One run placed them FIRM on their pins' rows at the
edge, as the output registers are. It cost cells and drop margin and gained
nothing, so the placer keeps them.

============================== ============ ============
Figure                         Placer       At the edge
============================== ============ ============
final setup WNS (ns)           +1.095       +1.038
final hold WNS (ns)            +0.075       +0.087
final cells                    35,842       36,170
static drop, VDD               1.34%        1.69%
============================== ============ ============

