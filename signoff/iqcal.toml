# ============================================================================
# iqcal.toml : sign-off configuration of the iqcal hard macro
# ============================================================================
include = "signoff/iqcal.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/synth/iqcal.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/iqcal.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/iqcal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqcal_shift.sdc"]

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
reason = "asserted asynchronously and released through a two-flop reset synchronizer on each clock that it resets"

# ------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
