====================================
First placement of the full netlist
====================================

1. Outline
==========

The outline was sized from the first synthesis of the complete RTL. The
netlist held 903,763 um2 of cells and SRAMs, of which the six SRAMs are
417,857 um2. Swapping the 3,958 flops for scan flops raised that to
961,371 um2. At 53% this needs a core of 1,813,908 um2, which at 5:1 is
602.3 um high. The core is therefore 159 rows of 3.78 um (601.02 um) by
6,261 sites of 0.48 um (3,005.28 um), 5.000:1, and the scan netlist fills
53.2% of it. The die adds 10.08 um on each side and 11.34 um at top and
bottom, a whole number of tracks and rows, for 3,025.44 x 623.70 um.

The SRAM row is 6 x 416.64 um plus 5 gaps of 10.08 um, 2,550.24 um, flush
with the east edge, which leaves a west region of 455.04 um at full height.

2. Failing paths
================

The first placement, of the netlist of 35,792 cells that the RTL gave at
that time, missed setup by 5.17 ns. Both failing groups were scan
structures, not the function.

.. code-block:: text

   Startpoint: u_regport/reg_rdata[7]$_DFFE_PP_ (clocked by clk_ctrl)
   Endpoint:   scan_out[3] (output port clocked by clk_sample)
                          -5.17   slack (VIOLATED)
   Startpoint: scan_lockup_4_2 (negative level-sensitive latch clocked by clk_sample)
   Endpoint:   u_regport/reg_rdata[15]$_DFFE_PP_/SCD (clocked by clk_ctrl)
                          -1.88   slack (VIOLATED)

Chain 3 took the control-clock flops of the register port in a snake of
their own after those of the sample clock, so it ended on a clk_ctrl flop.
The functional constraints give scan_out a 4.1 ns budget on clk_sample, so
that chain end became a crossing timed against an unrelated clock. The
lockup latches themselves carried the second group, from one clock's latch
to the other clock's scan input.

3. Fix
======

The control-clock snake is now spliced into the sample-clock snake where it
passes nearest, so every chain starts and ends on clk_sample, at the cost
of a second lockup latch in each chain that holds control flops (6 in
all). The constraints now bound the crossings through the lockup latches
like the other crossings, and the place stage reads them again after
stitching, when the latches exist.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
setup WNS at placement (ns)        -5.168       +0.559
setup TNS at placement (ns)        -15.15       0.000
lockup latches                     3            6
chain lengths                      487 to 488   494 to 495
================================== ============ ============

4. Density
==========

The utilization by region of the plan, from ``make density``, is given
below (cells over the free row area of the region). The compensator
spreads east under the solver SRAMs as planned, and no region is crowded.
The last 300 um under the capture SRAMs stay nearly empty, since the
placer packs to its target density of 0.62.

============= ========== ========== ======== ============ ==========
Region        x0 (um)    x1 (um)    Cells    Cells (um2)  Util
============= ========== ========== ======== ============ ==========
west          10.1       465.1      9,071    115,488      42.3%
centre-west   465.1      1,318.6    11,130   175,042      43.1%
east          1,318.6    3,015.4    17,897   270,206      39.4%
============= ========== ========== ======== ============ ==========

The picture is ``place_layout.png`` and the density map
``place_density.png``, both written by the make targets ``picture`` and
``density`` from the placed DEF.
