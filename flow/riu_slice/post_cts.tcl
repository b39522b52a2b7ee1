source $::env(RIU_COMMON)/guards.tcl
source [file join [file dirname [info script]] reports.tcl]

# SRAM clock gates on a trunk of their own
# The gates take one buffer of their own on the clock port's net, beside the
# tree's root buffer, and each gate stands beside its SRAM's clock pin as the
# faster RIU_SRAM_GATE_CELL. The SRAM edge then comes 40 to 56 ps ahead of the
# registers' at the slow corner, which covers most of the 50 ps of hold that
# the SRAM inputs need. Gates tapped from the tree's own nets loaded its first
# levels with up to 270 um of wire, and the registers' insertion grew by about
# 50 ps.
set block [ord::get_db_block]
set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]

set register_times [dict values [riu_clock_arrivals [all_registers -clock_pins] $corner]]
set aim [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $::env(RIU_SRAM_CLOCK_LEAD)}]

set loads {}
foreach entry $::riu_sram_clocks {
  lassign $entry name gate_name root_name
  set gate [$block findInst $gate_name]
  $gate swapMaster [[ord::get_db] findMaster $::env(RIU_SRAM_GATE_CELL)]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  $gate setLocation $pin_x $pin_y
  [$gate findITerm CLK] connect [$block findNet $root_name]
  lappend loads [get_pins $gate_name/CLK]
}

set root_net [$block findNet [lindex $::riu_sram_clocks 0 2]]
set root_buffer {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
set trunk [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name sram_clock -net_name sram_clock]
set trunk_inst [$block findInst [get_full_name $trunk]]
if {$root_buffer != ""} {
  lassign [$root_buffer getLocation] x y
  $trunk_inst setLocation $x $y
}
estimate_parasitics -placement

foreach entry $::riu_sram_clocks {
  lassign $entry name gate_name root_name
  set arrival [lindex [dict values [riu_clock_arrivals [get_pins $name/clk] $corner]] 0]
  puts [format "Clock tree: %s/clk by %s on %s, %.1f ps against an aim of %.1f ps" \
    $name $gate_name [$trunk_inst getName] $arrival $aim]
}
estimate_parasitics -placement
detailed_placement

# Port budgets against the built tree
# The flow has dropped SDC_FILE by this stage, so the SDC comes in by a name of our own.
set ::clock_tree_built 1
source $::env(RIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports and database view
riu_check_constraints $::env(REPORTS_DIR)/4_check_setup.rpt
riu_timing_summary 4
riu_clock_summary 4
write_def $::env(RESULTS_DIR)/4_cts.def
