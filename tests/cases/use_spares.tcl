# ============================================================================
# use_spares.tcl : layout with spares put to use, rightly or not
# ============================================================================
# used:  a register's D passes through a spare nand2 and inverter, and a
#        spare flop takes a register's D and reset and one of its loads
# tied:  as used, with one nand2 input left on its tie net
# free:  as used, with a free nand2 input on a functional net
# reset: as used, with the spare flop's reset left on its tie net

foreach name {CASE_DEF CASE_OUT CASE_MODE TECH_LEF SC_LEF SRAM_LEFS} {
  if {![info exists ::env($name)]} {
    puts "CASE FAIL $name is not set"
    exit 1
  }
}
if {$::env(CASE_MODE) ni {used tied free reset}} {
  puts "CASE FAIL unknown mode $::env(CASE_MODE)"
  exit 1
}
source [file join [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}] spare_cells.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]

proc find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "CASE FAIL no $name in $::env(CASE_DEF)"
    exit 1
  }
  return $inst
}

proc driven {net} {
  expr {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && ![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]}
}

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Nearest of the registers that pass a test, to an instance
proc nearest_register {inst registers test} {
  lassign [inst_centre $inst] x y
  set best ""
  foreach register $registers {
    if {![apply $test $register]} {
      continue
    }
    lassign [inst_centre $register] rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $register]
    }
  }
  if {$best eq ""} {
    puts "CASE FAIL no register for [$inst getName]"
    exit 1
  }
  lindex $best 1
}

# ------------------------------------------------------------ cluster
# The lowest numbered cluster that holds flops
set cluster ""
foreach inst [$block getInsts] {
  if {[spare_kind $inst] in [dict keys [spare_kinds SPARE_FLOPS]]} {
    set number [spare_cluster $inst]
    if {$cluster eq "" || $number < $cluster} {
      set cluster $number
    }
  }
}
if {$cluster eq ""} {
  puts "CASE FAIL no spare flop in $::env(CASE_DEF)"
  exit 1
}
set nand  [find [spare_name $cluster nand2 0]]
set other [find [spare_name $cluster nand2 1]]
set inv   [find [spare_name $cluster inv 0]]
set flop  [find [spare_name $cluster dff 0]]
set registers [functional_registers $block]

# ------------------------------------------------------- logic in use
# D = not (N nand N), the register's own value by two spares
set register [nearest_register $nand $registers {{register} {driven [[$register findITerm D] getNet]}}]
set d_net    [[$register findITerm D] getNet]
set nand_out [odb::dbNet_create $block spare_case_nand]
set inv_out  [odb::dbNet_create $block spare_case_inv]
set b_tie    [[$nand findITerm B] getNet]
move $nand A $d_net
move $nand B $d_net
[$nand findITerm Y] connect $nand_out
move $inv A $nand_out
[$inv findITerm Y] connect $inv_out
move $register D $inv_out
puts "CASE logic [unescaped $register]/D through [$nand getName] and [$inv getName]"

# -------------------------------------------------------- flop in use
# The spare flop takes a register's D and reset and drives one of its
# functional loads. The scan pair stays tied, off the chains.
set copied [nearest_register $flop $registers {{register} {
  expr {[has_reset $register] && [driven [[$register findITerm D] getNet]]
        && [[$register findITerm Q] getNet] ne "NULL"}
}}]
set load ""
foreach iterm [[[$copied findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  puts "CASE FAIL [unescaped $copied] has no functional load"
  exit 1
}
set reset_tie [[$flop findITerm RESET_B] getNet]
set flop_out  [odb::dbNet_create $block spare_case_q]
move $flop D [[$copied findITerm D] getNet]
move $flop RESET_B [[$copied findITerm RESET_B] getNet]
[$flop findITerm Q] connect $flop_out
$load disconnect
$load connect $flop_out
puts "CASE flop [$flop getName] takes D and reset of [unescaped $copied], drives [unescaped [$load getInst]]/[[$load getMTerm] getName]"

# ------------------------------------------------------------- faults
switch -- $::env(CASE_MODE) {
  tied {
    move $nand B $b_tie
    puts "CASE pin [$nand getName]/B"
  }
  free {
    move $other A $d_net
    puts "CASE pin [$other getName]/A"
  }
  reset {
    move $flop RESET_B $reset_tie
    puts "CASE pin [$flop getName]/RESET_B"
  }
}

write_def $::env(CASE_OUT)
puts "CASE $::env(CASE_MODE) written $::env(CASE_OUT)"
