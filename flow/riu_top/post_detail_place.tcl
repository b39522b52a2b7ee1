# Placed top: timing at both corners, the paths to the far slices, and the DEF

source $::env(RIU_COMMON)/guards.tcl
set placement_report $::env(REPORTS_DIR)/3_5_check_placement.rpt
set faults [check_placement -verbose -report_file_name $placement_report]
if {($faults != "" && $faults != 0) || ([file exists $placement_report] && [file size $placement_report] > 0)} {
  error "placement is not legal, see $placement_report"
}
riu_check_supplies
source $::env(RIU_FLOW_DIR)/top_guards.tcl
riu_top_check_constraints $::env(REPORTS_DIR)/3_5_check_setup.rpt

set reports $::env(RIU_TOP_REPORTS)
file mkdir $reports
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -max -digits 1 >> $reports/place_timing.txt
report_worst_slack -min -digits 1 >> $reports/place_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1 \
    >> $reports/place_timing.txt
}

# The scan chains' ends pass straight through between the slices and the ports, so their budgets at the
# functional period are listed apart from the rest.
set summary [open $reports/place_timing.txt a]
foreach delay {max min} {
  set worst(scan) ""
  set worst(functional) ""
  set negative(scan) 0.0
  set negative(functional) 0.0
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {[string match *scan* $start] || [string match *scan* $end] ? "scan" : "functional"}]
    set slack [get_property $path slack]
    if {$worst($kind) eq ""} {
      set worst($kind) [format "%.1f ps, %s to %s" $slack $start $end]
    }
    if {$slack < 0} {
      set negative($kind) [expr {$negative($kind) + $slack}]
    }
  }
  foreach kind {functional scan} {
    puts $summary [format "%-10s %s worst %s; TNS %.1f ps" $kind $delay $worst($kind) $negative($kind)]
  }
}
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/place_worst.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt

# Paths to the far slices: E1 from the ingress at the west end into the east slices, and the leg's paths
# into and out of the west slices. The scan pins are left to the summary above.
report_checks -path_delay max -to [get_pins {u_slice1/in_* u_slice3/in_*}] -group_path_count 10 \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/place_ingress_far.txt
set west_inputs [get_pins {u_slice0/* u_slice2/*} -filter "direction == input && name !~ scan*"]
set west_outputs [get_pins {u_slice0/* u_slice2/*} -filter "direction == output && name !~ scan*"]
report_checks -path_delay max -to $west_inputs -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/place_to_west_slices.txt
report_checks -path_delay max -from $west_outputs -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/place_from_west_slices.txt

# Slices: rows mirrored, clock pins mirrored about the spine channel, column channels of 12 um at most
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set floorplan [open $reports/place_floorplan.txt w]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} orientation {R0 R0 MX MX} {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne $orientation} {
    error "$name is placed [$inst getOrient], not $orientation"
  }
  set box [[$inst findITerm core_clk] getBBox]
  set clock($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  set bbox($name) [$inst getBBox]
  puts $floorplan [format "%-9s %-3s origin %8.3f %8.3f  core_clk %8.3f %8.3f" $name $orientation \
    [expr {[$bbox($name) xMin] / double($units)}] [expr {[$bbox($name) yMin] / double($units)}] {*}$clock($name)]
}
foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
  lassign $clock($north) north_x north_y
  lassign $clock($south) south_x south_y
  if {abs($north_x - $south_x) > 0.001} {
    error "core_clk of $north and $south are not above each other"
  }
  puts $floorplan [format "%s and %s: core_clk %.3f um apart across the spine channel" $north $south \
    [expr {$north_y - $south_y}]]
}
lassign $clock(u_slice0) west_x
lassign $clock(u_slice1) east_x
puts $floorplan [format "core_clk columns %.3f um apart" [expr {$east_x - $west_x}]]
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  set channel [expr {([$bbox($east) xMin] - [$bbox($west) xMax]) / double($units)}]
  puts $floorplan [format "column channel %s to %s: %.3f um" $west $east $channel]
  if {$channel > 12.0} {
    error "the channel between $west and $east is $channel um, over 12 um"
  }
}
set spine_channel [expr {([$bbox(u_slice0) yMin] - [$bbox(u_slice2) yMax]) / double($units)}]
puts $floorplan [format "spine channel: %.3f um" $spine_channel]

# Where each spine unit's registers and named logic ended up
source $::env(RIU_FLOORPLAN_DIR)/spine_areas.tcl
puts $floorplan "\nunit           area um2   in leg   in channel   centre x   centre y"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set parts [split [$inst getName] ./]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "unnamed"}]
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY]) / $units / $units}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  foreach key {total leg channel x y} {
    if {![info exists share($unit,$key)]} {
      set share($unit,$key) 0.0
    }
  }
  set share($unit,total) [expr {$share($unit,total) + $area}]
  set share($unit,x) [expr {$share($unit,x) + $area * $x}]
  set share($unit,y) [expr {$share($unit,y) + $area * $y}]
  foreach key {leg channel} {
    lassign [set ${key}_box] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set share($unit,$key) [expr {$share($unit,$key) + $area}]
    }
  }
}
foreach key [lsort [array names share *,total]] {
  set unit [lindex [split $key ,] 0]
  set total $share($unit,total)
  puts $floorplan [format "%-14s %8.1f   %5.1f%%   %8.1f%%   %8.1f   %8.1f" $unit $total \
    [expr {100.0 * $share($unit,leg) / $total}] [expr {100.0 * $share($unit,channel) / $total}] \
    [expr {$share($unit,x) / $total}] [expr {$share($unit,y) / $total}]]
}
close $floorplan

file mkdir [file dirname $::env(RIU_TOP_PLACED_DEF)]
write_def $::env(RIU_TOP_PLACED_DEF)
