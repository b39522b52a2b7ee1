# Scan inputs with a hold check, for one level, mode and corner

foreach lib $::env(RIU_SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RIU_SHIFT_NETLIST)
link_design $::env(RIU_SHIFT_TOP)
set ::clock_tree_built 1
read_sdc $::env(RIU_SHIFT_SDC)
set_propagated_clock [all_clocks]

set registers [llength [all_registers -edge_triggered]]
set scan_inputs 0
set timed 0
foreach pin [get_pins -hierarchical */SI] {
  incr scan_inputs
  set slack [get_property $pin slack_min]
  if {$slack ne "" && abs($slack) < 1e20} {
    incr timed
  }
}
if {$registers == 0 || $scan_inputs == 0} {
  error "shift timing: no registers or no scan inputs in $::env(RIU_SHIFT_TOP)"
}

set out [open $::env(RIU_SHIFT_OUT) a]
puts $out [join [list $::env(RIU_SHIFT_TOP) $::env(RIU_SHIFT_MODE) $::env(RIU_SHIFT_CORNER) $::env(RIU_SHIFT_TIMER) \
  $registers $scan_inputs $timed] "\t"]
close $out
if {$timed < $scan_inputs} {
  error "shift timing: [expr {$scan_inputs - $timed}] of $scan_inputs scan inputs have no hold check"
}
