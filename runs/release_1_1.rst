===============
Release 1.1 run
===============

1. Change
=========

Release 1.1 adds the sticky saturation flag SAT in STATUS[3] and its
clear SAT_CLEAR in CTRL[4]. A clip register beside the compensator's
result is 1 after each Q result that ``sat12`` limited, and SAT is set
from it at the edge at which the limited sample leaves the output
register. SAT holds until a write of 1 to CTRL[4], a clip in the clock of
the clear wins, and only the sample reset clears it. Outputs, latency, tap
formats and every other register are those of release 1.0.

The change is made as a functional ECO on the routed layout of release
1.0. Its RTL, reference model, testbench and documents are the patch
``eco/release_1_1.patch``, which make applies to a copy of the tree in
``build/eco/src``. The release 1.0 RTL and flow scripts are unchanged, so
make still rebuilds the release 1.0 database, and ``eco/sat_flag.tcl``
then edits that database in place of the route stage of the release 1.1
build. The timing ECO stage, extraction, the final stage, the GDS merge
and the views follow as for release 1.0.

The run was ``make signoff`` from a clean checkout of commit 7ce10c8,
with the locked limits beside it. It rebuilt release 1.0 and signed it
off, then built the patched copy, its synthesis, the ECO and every view of
release 1.1, signed that off with ``signoff/iqcal_eco.toml`` and ran the
project's own checks on the ECO database. It took 60 minutes.

2. Netlist edit
===============

Synthesis of the patched RTL gives the reference netlist. Its registers
keep their RTL names, so the ECO script finds every register that the new
logic reads by name in the routed database. The clip condition needs the
carry of the compensator's final add, which no named net of the release
netlist carries, so the script copies the reference's own cone of the
clip register, up to the sum B registers. The set and clear logic and the
read path are written out gate by gate. STATUS read 0 at bit 3, so the
flag is ORed into the read data register's input while an access
addresses STATUS, and nothing of release 1.0 is replaced or removed.

The cells added are listed below.

============================================ ====== =====================================
Group                                        Cells  Cells used
============================================ ====== =====================================
Clip detector, copied from the reference     81     nand, nor, or, a21oi, a22oi, a221oi,
                                                    o21ai, xor, xnor, inv
Clip and SAT registers                       2      sg13g2_sdfrbpq_1
Access and address decode, SAT next state    7      nor2b, nor4, nor3, and3, nand4, a21o
STATUS[3] read path                          3      and4, and2, or2
Hold buffer of the timing ECO stage          1      sg13g2_buf_1 (rst_ctrl_n, shift mode)
============================================ ====== =====================================

Both registers are scan flops. Each takes its clock, reset and scan enable
from the nearest flop whose net on that pin has the same source and fewer
than eight loads, so that no driver passes the kit's fanout limit, and
each is stitched into the chain of a neighbour of its unit, just ahead of
it. The eight chains then hold 458 to 459 flops (3,668 in all).

New cells start at the mean place of the cells on their nets and are
legalized with every start cell locked. Fill cells are taken out and put
back around them. Only the nets of the new cells and the existing nets
that they join were rerouted, by incremental global routing and detailed
routing, which left no router or antenna violation. The stage took under
a minute.

3. Frozen figures
=================

The configuration keeps the ports, pin shapes and order, outline and the
placement of every start cell of release 1.0. Its goals were set before
the first full sign-off run, from an estimate made from the script and its
first trial on the layout (93 cells added, 165 nets touched): the 81 cells
of the copied cone, 10 gates and 2 flops, and up to 7 hold buffers from
the timing repair. A run of the frozen check alone, made to learn the
names of its figures, had by then given 94 cells and 195 nets. The
sign-off figures are listed below.

=============== ========== ======= ==========
Figure          Estimate   Goal    Measured
=============== ========== ======= ==========
cells_added     93 to 100  <= 100  94
cells_removed   0          0       0
cells_resized   0          0       0
cells_moved     0          0       0
nets_rerouted   about 170  <= 250  195
=============== ========== ======= ==========

The rerouted nets are the 165 nets that the script touched (new nets,
the register outputs, decode inputs, clock leaves, resets and scan
enables that gained a load, and the two scan links it cut), the two nets
of the hold buffer, and wires of neighbouring nets that the router moved.

Not kept, because the change needs them: the netlist and its logic, the
clock tree, whose sink list gains both registers on leaf buffers that had
a free load, and the base layers.

4. Equivalence
==============

The equivalence check proved the ECO's final netlist equal to the synthesized netlist
of the patched RTL, both with scan, with the scan outputs taken off and
``scan_en`` held at 0 (``make equiv-netlist`` in the copy), and equal to
the patched RTL through the reference of synthesis with its stage hints
(``equiv-layout``). The release 1.0 netlist against the same synthesis
was found different at ``reg_rdata[3]`` only, with the clip and SAT
registers unpaired (``test-equiv-netlist``). Sign-off's equivalence
check proved the final netlist against the synthesized one and its RTL
check the synthesized netlist against the patched RTL. As for release
1.0, the RTL check rests 367 of its 12,013 compare points, product
registers of the compensator, on 20,000 random cycles rather than a
proof.

5. Timing
=========

The flow's final figures of release 1.0 and 1.1 are listed below, in ns.
The shift mode of release 1.1 is repaired and timed as the hand-off SDC
states it, without driving cells.

===== ====== =============== =============== =============== ===============
Mode  Corner Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
===== ====== =============== =============== =============== ===============
func  slow   +1.1038         +1.0564         +0.2246         +0.2246
func  fast   +3.1726         +3.1728         +0.0628         +0.0628
shift slow   +18.1185        +18.0943        +0.1991         +0.1715
shift fast   +18.7743        +18.7669        +0.0354         +0.0316
===== ====== =============== =============== =============== ===============

The functional setup slack at the slow corner falls by 47 ps, to the
copied clip detector itself: its path from the sum B registers into the
clip register is now the compensator's worst (own compensator check,
+1.056 ns). Read with the hand-off SDC, the shift mode's hold at the fast
corner on the control reset was -0.0049 ns before the timing ECO stage,
which inserted one buffer ahead of ``u_ctrl_rst_sync/meta`` and brought
it to +0.0316 ns. The views reading of release 1.1 gives +0.031 ns for
the same figure, where release 1.0 gave -0.005 ns.

6. Sign-off
===========

Both configurations ended SIGNOFF OPEN with the one open check listed in
``signoff/pending``. Lines of the release 1.1 configuration are below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  frozen       5 of 5 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 278 s
   OPEN  mutants      1 of 2 items passed, 326 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 360 s
   PASS  lvs          11 of 11 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 615 s
   PASS  drc          3 of 3 items passed, 1603 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN iqcal_eco (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

The release 1.0 configuration in the same run gave SIGNOFF OPEN with 29
checks passed, and the same figures as the release 1.0 run (setup
+1.104 ns, hold +0.036 ns, 35,842 placed cells). Its mutant draw caught
24 of 30, as did release 1.1's, with the survivors 11, 19, 20, 23, 28 and
29 in both. The best figure of the release 1.0 configuration is 25 of 30,
from a clean-checkout ``make signoff`` of commit a0ff13c, because the
command's time-bounded proof of mutants 28 and 29 ends in some runs and
not in others. The record check compared both configurations with
``runs/signoff.csv`` and found every figure within its bar.

The sign-off figures of the two releases are listed below.

=============================== ======================= =======================
Figure                          Release 1.0             Release 1.1
=============================== ======================= =======================
Setup slack                     +1.104 (func, slow)     +1.056 (func, slow)
Hold slack                      +0.036 (shift, fast)    +0.063 (func, fast)
Hold, shift at fast             +0.036                  +0.072
Static drop                     0.14% on each rail      0.14% on each rail
Power on the workload           19.0 mW                 19.1 mW
Coverage                        99.1% lines, 98.8%      99.1% lines, 98.8%
Mutants                         24 of 30, 20 of 20      24 of 30, 20 of 20
Synthesized cells               31,390                  31,376
Placed cells                    35,842                  35,936
Utilization                     55.2%                   55.3%
Wire length                     1,974 mm                1,981 mm
Clock latency and skew, slow    2.334 ns, 0.222 ns      2.335 ns, 0.222 ns
=============================== ======================= =======================

The synthesis of the patched RTL has 14 cells fewer than that of release
1.0, since synthesis restructures the whole netlist. The layout of
release 1.1 is the release 1.0 layout with the 94 cells above.

The project's own checks then passed on the ECO database, as listed
below.

.. code-block:: text

   check_floorplan: all checks pass in build/eco/pnr/final.def
   measure_slices: all 168 slice registers within two rows of their scripted places
   COMP PASS every path of the 562 compensator registers meets setup at the slow corner, worst 1.056 ns
   XCHECK PASS no unknown control output in 499 sample and 162 control clocks after reset
   RULES PASS: 631524 SRAM enable, 15548 reset and 149936 divider checks
   RULES PASS divider: 22285 checks, 906 starts, 610 done pulses, 417 quotients, 190 overflows
   SCAN chains 8, flops 3668, mean 458.5, shortest 458, longest 459, largest deviation 0.1%
   SCAN PASS 8 chains shift 3668 flops, every bit out after exactly its chain length
   TM2 PASS no shape on TopMetal2 (14 layers) in iqcal
   CLOCK PASS mode func corner slow (and fast, and the shift mode at both)
   VIEWS PASS abstract, sdc (func, shift), gds
   equivalence: proved equal (equiv-layout, equiv-netlist)
   equivalence finds the other netlist different at reg_rdata[3]
   LEF PASS 2423 lines equal besides the antenna areas of 1 pins
   compare_lef rejects the taller outline
   clean          +test=sat  passes
   sat_mutant_*   +test=sat  caught: 10 of 10

7. Not run or not checked
=========================

The kit's density rules were not run, and metal fill is left to the chip.
DRC and LVS treat the SRAMs as the kit's black boxes. The slow and fast
SPEF files are scaled from the kit's one RC rule set. No mutant of the
command's draw lies in the new logic, so the new logic's mutants are the
ten deliberate faults of ``make test-sat-mutants``, each caught by the
testbench's sat run. The testbench pins the flag's timing against the
register port's handshake, which the interface document does not state
edge by edge.
