# ============================================================================
# iqcal_block.toml : macros, supplies, modes and budgets of iqcal
# ============================================================================
# Shared by the sign-off of each release: what follows the implementation
# and stays the same from one release to the next. The modes and their
# constraints are each release's own.

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- power
# The chip feeds the block at the south ends of its TopMetal1 straps, at a
# pitch of 75.6 um: 38 VDD straps from x = 66.78 um and 39 VSS straps from
# x = 28.98 um, as flow/config.mk places them on the current outline.
[power]
sources.VDD = [
  ["TopMetal1",    66.78, 2.0], ["TopMetal1",   142.38, 2.0], ["TopMetal1",   217.98, 2.0], ["TopMetal1",   293.58, 2.0],
  ["TopMetal1",   369.18, 2.0], ["TopMetal1",   444.78, 2.0], ["TopMetal1",   520.38, 2.0], ["TopMetal1",   595.98, 2.0],
  ["TopMetal1",   671.58, 2.0], ["TopMetal1",   747.18, 2.0], ["TopMetal1",   822.78, 2.0], ["TopMetal1",   898.38, 2.0],
  ["TopMetal1",   973.98, 2.0], ["TopMetal1",  1049.58, 2.0], ["TopMetal1",  1125.18, 2.0], ["TopMetal1",  1200.78, 2.0],
  ["TopMetal1",  1276.38, 2.0], ["TopMetal1",  1351.98, 2.0], ["TopMetal1",  1427.58, 2.0], ["TopMetal1",  1503.18, 2.0],
  ["TopMetal1",  1578.78, 2.0], ["TopMetal1",  1654.38, 2.0], ["TopMetal1",  1729.98, 2.0], ["TopMetal1",  1805.58, 2.0],
  ["TopMetal1",  1881.18, 2.0], ["TopMetal1",  1956.78, 2.0], ["TopMetal1",  2032.38, 2.0], ["TopMetal1",  2107.98, 2.0],
  ["TopMetal1",  2183.58, 2.0], ["TopMetal1",  2259.18, 2.0], ["TopMetal1",  2334.78, 2.0], ["TopMetal1",  2410.38, 2.0],
  ["TopMetal1",  2485.98, 2.0], ["TopMetal1",  2561.58, 2.0], ["TopMetal1",  2637.18, 2.0], ["TopMetal1",  2712.78, 2.0],
  ["TopMetal1",  2788.38, 2.0], ["TopMetal1",  2863.98, 2.0]
]
sources.VSS = [
  ["TopMetal1",    28.98, 2.0], ["TopMetal1",   104.58, 2.0], ["TopMetal1",   180.18, 2.0], ["TopMetal1",   255.78, 2.0],
  ["TopMetal1",   331.38, 2.0], ["TopMetal1",   406.98, 2.0], ["TopMetal1",   482.58, 2.0], ["TopMetal1",   558.18, 2.0],
  ["TopMetal1",   633.78, 2.0], ["TopMetal1",   709.38, 2.0], ["TopMetal1",   784.98, 2.0], ["TopMetal1",   860.58, 2.0],
  ["TopMetal1",   936.18, 2.0], ["TopMetal1",  1011.78, 2.0], ["TopMetal1",  1087.38, 2.0], ["TopMetal1",  1162.98, 2.0],
  ["TopMetal1",  1238.58, 2.0], ["TopMetal1",  1314.18, 2.0], ["TopMetal1",  1389.78, 2.0], ["TopMetal1",  1465.38, 2.0],
  ["TopMetal1",  1540.98, 2.0], ["TopMetal1",  1616.58, 2.0], ["TopMetal1",  1692.18, 2.0], ["TopMetal1",  1767.78, 2.0],
  ["TopMetal1",  1843.38, 2.0], ["TopMetal1",  1918.98, 2.0], ["TopMetal1",  1994.58, 2.0], ["TopMetal1",  2070.18, 2.0],
  ["TopMetal1",  2145.78, 2.0], ["TopMetal1",  2221.38, 2.0], ["TopMetal1",  2296.98, 2.0], ["TopMetal1",  2372.58, 2.0],
  ["TopMetal1",  2448.18, 2.0], ["TopMetal1",  2523.78, 2.0], ["TopMetal1",  2599.38, 2.0], ["TopMetal1",  2674.98, 2.0],
  ["TopMetal1",  2750.58, 2.0], ["TopMetal1",  2826.18, 2.0], ["TopMetal1",  2901.78, 2.0]
]

# ---------------------------------------------------------- port budgets
# Drivers and loads of the neighbours, derived in the integration notes
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 55

# Scan pins in the functional mode, timed like the other south-edge pins
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]

# Tester pins in the shift mode, a quarter of the 40 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------ crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport/port_req*"]
reason = "request level from the control clock into the two-flop synchronizer of the register file"

[[crossing]]
scheme = "qualified"
from   = ["u_regport/port_write*", "u_regport/port_addr*", "u_regport/port_wdata*"]
reason = "held from before the request rises until the acknowledge returns; the access is enabled by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/port_ack*"]
reason = "acknowledge level from the sample clock into the two-flop synchronizer of the front end"

[[crossing]]
scheme = "qualified"
from   = ["u_regs/port_rdata*"]
reason = "loaded before the acknowledge rises and held until the request falls; taken under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_sample_n", "rst_ctrl_n"]
reason = "rst_ctrl_n is asserted at once and released through a two-flop reset synchronizer; rst_sample_n is asserted and released through a two-flop synchronizer on each clock that it resets in releases 1.6 and 1.7, and asserted at once and released likewise in the releases before them"

# ------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ------------------------------------------------------------ structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the sample and control clock trees"
