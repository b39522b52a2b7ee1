source $::env(RIU_COMMON)/guards.tcl

# legality
set placement_report $::env(REPORTS_DIR)/3_5_check_placement.rpt
set faults [check_placement -verbose -report_file_name $placement_report]
if {($faults != "" && $faults != 0) || ([file exists $placement_report] && [file size $placement_report] > 0)} {
  error "placement is not legal, see $placement_report"
}
riu_check_supplies
riu_check_constraints $::env(REPORTS_DIR)/3_5_check_setup.rpt

# timing at placement
set report [open $::env(REPORTS_DIR)/3_5_timing_summary.rpt w]
puts $report [format "setup worst slack %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst slack %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report ""
puts $report [format "%8s %6s  %-50s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$cell != "" && $cell != [lindex $cells end]} {
      lappend cells $cell
    }
  }
  set depth [expr {[llength $cells] - [string match */* $start] - [string match */* $end]}]
  puts $report [format "%8.1f %6d  %-50s %s" [get_property $path slack] $depth $start $end]
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_5_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/3_5_hold_paths.rpt

# database views for the checks that follow, the netlist without taps
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(RESULTS_DIR)/3_5_place_dp.v
