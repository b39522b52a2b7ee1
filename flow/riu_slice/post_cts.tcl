source $::env(RIU_COMMON)/guards.tcl
source [file join [file dirname [info script]] reports.tcl]

# Nets of the ungated register tree below a clock net, found through buffers
# and inverters but not through clock gates
proc riu_register_tree {root} {
  set tree {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $tree]
}

# SRAM clock gates onto the register tree
# Each SRAM's clock gate is tapped from whichever tree net near it brings the
# SRAM's edge closest to RIU_SRAM_CLOCK_LEAD ps (slow corner) ahead of the
# registers. The early edge covers most of the 50 ps of hold that the SRAM
# inputs need, which would otherwise take several hold buffers an input. The
# gate stands beside the SRAM's clock pin, and is the faster RIU_SRAM_GATE_CELL,
# since the x1 gate at the tap drove up to 78 um of wire and came 130 to 260 ps
# late. Taps are looked for up to 90 um away, because the writeset SRAMs found
# only second-level nets within 40 um, which left them 54 to 91 ps late.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set reach 90.0

set register_times [dict values [riu_clock_arrivals [all_registers -clock_pins] $corner]]
set aim [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $::env(RIU_SRAM_CLOCK_LEAD)}]
set tree {}
foreach root_name [lsort -unique [lmap entry $::riu_sram_clocks {lindex $entry 2}]] {
  dict set tree $root_name [riu_register_tree [$block findNet $root_name]]
}

foreach entry $::riu_sram_clocks {
  lassign $entry name gate_name root_name
  set gate [$block findInst $gate_name]
  $gate swapMaster [[ord::get_db] findMaster $::env(RIU_SRAM_GATE_CELL)]
  set input [$gate findITerm CLK]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  $gate setLocation $pin_x $pin_y

  # tree nets by their pin nearest the SRAM clock pin, where the gate goes
  set taps {}
  foreach net [dict get $tree $root_name] {
    if {[$net getFirstOutput] == "NULL"} {
      continue
    }
    set nearest {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
      if {$nearest == "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance $x $y]
      }
    }
    lappend taps $nearest
  }
  set closest [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 1}]]
  set window [expr {max($reach, $closest + 20.0)}]

  set best {}
  foreach tap $taps {
    lassign $tap net distance x y
    if {$distance > $window} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [lindex [dict values [riu_clock_arrivals [get_pins $name/clk] $corner]] 0]
    if {$best == "" || abs($arrival - $aim) < abs([lindex $best 1] - $aim)} {
      set best [list $net $arrival $distance $x $y]
    }
  }
  lassign $best net arrival distance x y
  $input disconnect
  $input connect $net
  puts [format "Clock tree: %s/clk by %s on %s, %.1f um away, %.1f ps against an aim of %.1f ps" \
    $name $gate_name [$net getName] $distance $arrival $aim]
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
