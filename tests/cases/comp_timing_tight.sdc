# ============================================================================
# comp_timing_tight.sdc : functional constraints with a 4 ns sample clock
# ============================================================================
# A bad input for the compensator timing check, which must fail on it.
# Every later constraint of the functional mode applies, the period aside.

set functional_sdc [file join [pwd] constraints iqcal_func.sdc]
rename create_clock sdc_create_clock
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  if {$name eq "clk_sample"} {
    lset args [expr {[lsearch $args -period] + 1}] 4.0
  }
  uplevel 1 [list sdc_create_clock {*}$args]
}
source $functional_sdc
rename create_clock {}
rename sdc_create_clock create_clock
