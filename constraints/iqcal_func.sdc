# ============================================================================
# iqcal_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------- clocks
# 153.6 MHz speed grade. The sample period also bounds every crossing below.
set sample_period 6.510

create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_ctrl   -period 25.0  [get_ports clk_ctrl]

set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.80 [get_clocks clk_ctrl]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_ctrl}]

# ---------------------------------------------------------- case analysis
# Scan is off in the functional mode. This also holds the clock gates'
# test enables low, so the three gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------ environment
source [file join [file dirname [info script]] iqcal_common.sdc]

source /opt/signoff/sdc.tcl
set sample  [at_mean_arrival clk_sample]
set control [at_mean_arrival clk_ctrl]

# -------------------------------------------------- upconverter and DAC
set_input_delay  {*}$sample -max 3.3 [get_ports {tx_in_i[*] tx_in_q[*]}]
set_input_delay  {*}$sample -min 0.0 [get_ports {tx_in_i[*] tx_in_q[*]}]
set_output_delay {*}$sample -max 3.7 [get_ports {tx_out_i[*] tx_out_q[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {tx_out_i[*] tx_out_q[*]}]

# ----------------------------------------------------------- detector ADC
set_input_delay  {*}$sample -max 4.1 [get_ports det_data[*]]
set_input_delay  {*}$sample -min 0.0 [get_ports det_data[*]]

# -------------------------------------------------------------- SRAM BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_wdata[*] bist_bm[*]}]

set_input_delay  {*}$sample -max 4.1 $bist_inputs
set_input_delay  {*}$sample -min 0.0 $bist_inputs
set_output_delay {*}$sample -max 4.1 [get_ports bist_rdata[*]]
set_output_delay {*}$sample -min 0.0 [get_ports bist_rdata[*]]

# ---------------------------------------------------------- register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$control -max 11.0 $reg_inputs
set_input_delay  {*}$control -min  0.0 $reg_inputs
set_output_delay {*}$control -max 11.0 $reg_outputs
set_output_delay {*}$control -min  0.0 $reg_outputs

# -------------------------------------------------------------------- scan
# Chains are stitched in layout and begin and end on clk_sample flops. In
# this mode the pins are timed like the other south-edge pins.
set_input_delay  {*}$sample -max 4.1 [get_ports scan_in[*]]
set_input_delay  {*}$sample -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$sample -max 4.1 [get_ports scan_out[*]]
set_output_delay {*}$sample -min 0.0 [get_ports scan_out[*]]

# ------------------------------------------------------------ scan chains
# The latches exist once the chains are stitched in layout.
set lockups [get_pins -quiet scan_lockup_*/Q]

if {[llength $lockups] > 0} {
    # Chains pass between the clocks only through these lockup latches, and
    # scan_en = 0 deselects every scan input, so the paths carry nothing
    # here. They are bounded like the other crossings.
    set_max_delay $sample_period -ignore_clock_latency -through $lockups
    # Shift data only, with no hold relation between the clocks here.
    set_false_path -hold -through $lockups
}

# ------------------------------------------------ control to sample clock
set control_launch [get_cells {u_regport/port_req* u_regport/port_write* u_regport/port_addr* u_regport/port_wdata*}]

# Request level into the sample-side synchronizer, with the address, write
# flag and data that it qualifies, held while the request is in flight.
# One sample period bounds their skew against the request.
set_max_delay $sample_period -ignore_clock_latency -from $control_launch -to [get_clocks clk_sample]
# Asynchronous crossing, so no hold relation exists between the clocks.
set_false_path -hold -from $control_launch -to [get_clocks clk_sample]

# ------------------------------------------------ sample to control clock
set sample_launch [get_cells {u_regs/port_ack* u_regs/port_rdata*}]

# Acknowledge level into the control-side synchronizer, with the read data
# that it qualifies, held until the request falls. One sample period keeps
# the skew well inside the 25 ns control period.
set_max_delay $sample_period -ignore_clock_latency -from $sample_launch -to [get_clocks clk_ctrl]
# Asynchronous crossing, so no hold relation exists between the clocks.
set_false_path -hold -from $sample_launch -to [get_clocks clk_ctrl]

# ----------------------------------------------------------------- resets
set reset_ports [get_ports {rst_sample_n rst_ctrl_n}]

# Both resets are asserted asynchronously and released through their
# synchronizers, the sample reset also through one on clk_ctrl. One sample
# period bounds the reset wires, so that every synchronizer of a reset sees
# its release within one clock.
set_max_delay $sample_period -ignore_clock_latency -from $reset_ports
# The release is synchronized, so removal against the clocks does not apply.
set_false_path -hold -from $reset_ports
