# ============================================================================
# synth.tcl : synthesis of iqcal with gatesyn
# ============================================================================
# gatesyn tools/synth.tcl [DESIGN_JSON [OUT_DIR]], from the project root

set design_json [expr {[llength $argv] > 0 ? [lindex $argv 0] : "design.json"}]
set out_dir     [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
set root        [file dirname $design_json]

# ------------------------------------------------------------------ run
set_thread_count 4

# ------------------------------------------------------------- libraries
set kit   $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The first Liberty sets the units, so the macros come last.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}

# ------------------------------------------------------------- dont use
# Pads, fill and decap have no place in a block. Scan flops are put in by
# the scan step, delay cells by hold repair and the clock gates only where
# the RTL instantiates them. dfrbp_2 and sighold are barred as in the kit's
# flow settings. The pad pattern only binds if the I/O library is read.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_antennanp
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# ---------------------------------------------------------------- sources
# One file list for every tool: the top-level "files" of the design file.
set handle [open $design_json]
set text   [read $handle]
close $handle

if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    error "no file list in $design_json"
}
set sources [lmap name [regexp -all -inline {"[^"]+"} $listed] {
    file join $root [string trim $name {"}]
}]

read_rtl -top iqcal {*}$sources

# ------------------------------------------------------------- registers
# Registers stay one for one with the RTL, so that equivalence and the
# sign-off RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every unit stays a module so that its cells can be counted and placed by
# name, while logic is still optimised across the unit borders. The flat
# netlist joins levels with a slash, as the kept modules are named in the
# constraints.
set_flatten_separator /
set_keep_hierarchy -all -across

# ------------------------------------------------------------ constraints
read_sdc -read_dir /opt/signoff constraints/iqcal_func.sdc

# The gates are instantiated cells, and one that is always enabled would
# otherwise be taken out.
set_dont_touch [get_cells {u_gen_cg/u_cell u_corr_cg/u_cell u_solver_cg/u_cell}]

# The tree clocks each SRAM ahead of the registers around it, so its read
# has that much more than a period. Without the advance here, gatesyn sees
# the reads miss the clock by far and relaxes the whole clock (FLOW-042).
set_clock_latency [expr {-$env(SRAM_CLOCK_ADVANCE)}] [get_pins u_sram_*/u_macro/A_CLK]

# Synthesis aims 0.6 ns inside the sample period, which placement, the
# clock tree and repair take back. The reports use the real uncertainty.
set_clock_uncertainty -setup 0.85 [get_clocks clk_sample]

# -------------------------------------------------------------- synthesis
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]

# ---------------------------------------------------------------- results
write_netlist -flat -paths $out_dir/iqcal.v
report_cell_usage   > $out_dir/cells.rpt
report_design_area  > $out_dir/area.rpt
report_results      > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns          > $out_dir/wns.rpt
report_tns          > $out_dir/tns.rpt

# ------------------------------------------------------------ unit counts
# Cells, buffers and area by top-level instance, to hold against the plan
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit)   0
        set unit_buffers($unit) 0
        set unit_area($unit)    0.0
    }
    incr unit_cells($unit)
    if {[get_property $cell is_buffer]} {
        incr unit_buffers($unit)
    }
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}

set handle [open $out_dir/units.rpt w]
puts $handle [format "%-24s %8s %8s %12s" unit cells buffers area_um2]
foreach unit [lsort [array names unit_cells]] {
    puts $handle [format "%-24s %8d %8d %12.1f" $unit $unit_cells($unit) $unit_buffers($unit) $unit_area($unit)]
}
close $handle
