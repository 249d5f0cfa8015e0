#!/usr/bin/env python3
# ============================================================================
# make_scan_netlist.py : small stitched netlist of the kit's scan flops
# ============================================================================
# Eight chains of 20 or 21 flops. Chain 1 passes a buffer and two
# inverters, chain 2 one inverter, chain 6 runs on a gated clock and
# chain 7 changes from clk_sample to clk_ctrl through a lockup latch.
# Two spare flops and a spare inverter, tied low, are on no chain.

import sys
from pathlib import Path

CHAINS = 8
lines = [
    "module scan_test (clk_sample, clk_ctrl, rst_sample_n, rst_ctrl_n, scan_en, scan_mode, scan_in, scan_out);",
    " input clk_sample;",
    " input clk_ctrl;",
    " input rst_sample_n;",
    " input rst_ctrl_n;",
    " input scan_en;",
    " input scan_mode;",
    " input [7:0] scan_in;",
    " output [7:0] scan_out;",
    "",
    " sg13g2_tielo gate_off (.L_LO(gate_enable));",
    " sg13g2_tiehi latch_on (.L_HI(latch_reset_n));",
    " sg13g2_slgcp_1 clock_gate (.GATE(gate_enable), .CLK(clk_sample), .SCE(scan_en), .GCLK(gated_clk));",
]

for k in range(CHAINS):
    length = 20 + k % 2
    source = f"scan_in[{k}]"
    for position in range(length):
        name = f"chain{k}_flop{position}"
        clock = "gated_clk" if k == 6 else "clk_sample"
        reset = "rst_sample_n"
        if k == 7 and position >= length // 2:
            clock, reset = "clk_ctrl", "rst_ctrl_n"
        if k == 7 and position == length // 2:
            lines.append(f" sg13g2_dllrq_1 chain7_lockup (.D({source}), .GATE_N(clk_sample), .RESET_B(latch_reset_n), .Q(chain7_lockup_q));")
            source = "chain7_lockup_q"
        if k == 1 and position == 5:
            lines.append(f" sg13g2_buf_2 chain1_buffer (.A({source}), .X(chain1_buffered));")
            lines.append(" sg13g2_inv_1 chain1_invert_a (.A(chain1_buffered), .Y(chain1_inverted));")
            lines.append(" sg13g2_inv_2 chain1_invert_b (.A(chain1_inverted), .Y(chain1_restored));")
            source = "chain1_restored"
        if k == 2 and position == 8:
            lines.append(f" sg13g2_inv_1 chain2_invert (.A({source}), .Y(chain2_inverted));")
            source = "chain2_inverted"
        lines.append(f" sg13g2_inv_1 {name}_feedback (.A({name}_q), .Y({name}_d));")
        lines.append(f" sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .RESET_B({reset}), .D({name}_d), "
                     f".SCD({source}), .SCE(scan_en), .Q({name}_q));")
        source = f"{name}_q"
    lines.append(f" sg13g2_buf_1 chain{k}_out (.A({source}), .X(scan_out[{k}]));")

lines += [
    " sg13g2_tielo spare_00_tie_0 (.L_LO(spare_00_low_0));",
    " sg13g2_inv_2 spare_00_inv_0 (.A(spare_00_low_0));",
    " sg13g2_sdfrbp_1 spare_00_dff_0 (.CLK(gated_clk), .RESET_B(spare_00_low_0), .D(spare_00_low_0), "
    ".SCD(spare_00_low_0), .SCE(spare_00_low_0));",
    " sg13g2_sdfrbp_1 spare_00_dff_1 (.CLK(clk_ctrl), .RESET_B(spare_00_low_0), .D(spare_00_low_0), "
    ".SCD(spare_00_low_0), .SCE(spare_00_low_0));",
    "endmodule",
]
Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
