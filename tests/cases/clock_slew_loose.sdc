# ============================================================================
# clock_slew_loose.sdc : functional mode with a clock slew limit every tree meets
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints iqcal_func.sdc]

set_max_transition 100.0 -clock_path [get_clocks clk_sample]
