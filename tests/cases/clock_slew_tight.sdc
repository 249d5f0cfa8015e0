# ============================================================================
# clock_slew_tight.sdc : functional mode with a clock slew limit no tree meets
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints iqcal_func.sdc]

set_max_transition 0.02 -clock_path [get_clocks clk_sample]
