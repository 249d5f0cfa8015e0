# ============================================================================
# iqcal_common.sdc : block environment shared by every mode
# ============================================================================

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------ design rules
set_max_fanout 8 [current_design]

# ----------------------------------------------------------- port drivers
# The neighbours drive each pin from a buf_4 over about 300 um of wire, and
# the chip clock tree ends in a buf_8. Derivation in the integration notes.
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_sample clk_ctrl}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# ------------------------------------------------------------- port loads
set_load 0.052 [all_inputs]
set_load 0.055 [all_outputs]
