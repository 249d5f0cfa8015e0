# ============================================================================
# iqcal_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------- clocks
# The tester drives both clock ports from one 25 MHz clock, so the two
# clocks keep their names and are timed together.
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_ctrl   -period 40.0 [get_ports clk_ctrl]

set_clock_uncertainty -setup 0.80 [get_clocks {clk_sample clk_ctrl}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_ctrl}]

# ---------------------------------------------------------- case analysis
# Shift selects the scan inputs of every flop, opens the clock gates and
# takes the resets straight from the pins, past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------ environment
source [file join [file dirname [info script]] iqcal_common.sdc]

source /opt/signoff/sdc.tcl
set sample  [at_mean_arrival clk_sample]
set control [at_mean_arrival clk_ctrl]

# ------------------------------------------------------------ tester pins
# The tester applies inputs and strobes outputs a quarter period from the
# edge. Every pin, resets included, is timed so in this mode.
set sample_inputs   [get_ports {rst_sample_n tx_in_i[*] tx_in_q[*] det_data[*] bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_wdata[*] bist_bm[*] scan_in[*]}]
set control_inputs  [get_ports {rst_ctrl_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set sample_outputs  [get_ports {tx_out_i[*] tx_out_q[*] bist_rdata[*] scan_out[*]}]
set control_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$sample  -max 10.0 $sample_inputs
set_input_delay  {*}$sample  -min  0.0 $sample_inputs
set_input_delay  {*}$control -max 10.0 $control_inputs
set_input_delay  {*}$control -min  0.0 $control_inputs
set_output_delay {*}$sample  -max 10.0 $sample_outputs
set_output_delay {*}$sample  -min  0.0 $sample_outputs
set_output_delay {*}$control -max 10.0 $control_outputs
set_output_delay {*}$control -min  0.0 $control_outputs
