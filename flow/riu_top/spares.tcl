# Spare groups on the routed top, in free sites, with no cell of the layout moved
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_spares_in.odb 5_route.sdc
source $::env(RIU_SCRIPTS)/spares.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set record [open $::env(RIU_SPARE_RECORD) w]

# places before
set places {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# groups over the spine's cells and beside the fence, its counters and the flit merge
set sites [riu_spare_sites cells $::env(RIU_SPARE_PITCH) $::env(RIU_SPARE_EXTRA)]
riu_spare_insert $sites $::env(RIU_SPARE_SITES)
# no register unclocked but the spare flops
source $::env(RIU_COMMON)/guards.tcl
set report $::env(REPORTS_DIR)/5_5_unclocked.rpt
check_setup -verbose -no_clock > $report
set channel [open $report]
lassign [riu_pass_spare_clocks [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(\[|$)}]] findings tied
close $channel
if {[llength $findings]} {
  error "spares: registers without a clock, see $report\n[join [lrange $findings 0 9] \n]"
}
puts "spares: no register is unclocked but the $tied spare flops"

set spares {}
set targets {}
foreach inst [$block getInsts] {
  if {[string match $::riu_spare_pattern [$inst getName]]} {
    lappend spares $inst
    dict set targets [$inst getName] [$inst getLocation]
  }
}

# Fill is taken out and put back afterwards, and the legalizer finds the groups
# free sites while every other cell stays locked.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![string match $::riu_spare_pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what moved
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    puts $record "moved\t$name\t$place"
    incr moved
  }
}
set displaced 0.0
foreach spare $spares {
  lassign [$spare getLocation] x y
  set target [dict get $targets [$spare getName]]
  set displaced [expr {max($displaced, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
  puts $record [format "placed\t%s\t%s\t%.3f\t%.3f" [$spare getName] [[$spare getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts $record [format "displaced\t%.2f um at most from the planned places" [expr {$displaced / $units}]]
puts $record "summary\t[llength $spares] spare cells\t$removed_fill fill cells taken out\t$moved cells of the layout moved"
close $record
if {$moved} {
  error "spares: $moved cells of the layout moved or changed"
}

# the tie nets, which the router alone connects
set channel [open $::env(RIU_SPARE_NETS) w]
foreach net [$block getNets] {
  if {[string match $::riu_spare_pattern [$net getName]]} {
    puts $channel [$net getName]
  }
}
close $channel
set channel [open $::env(RIU_SPARE_CELLS) w]
foreach spare $spares {
  puts $channel [$spare getName]
}
close $channel
write_db $::env(RESULTS_DIR)/5_5_spares_placed.odb
write_def $::env(RESULTS_DIR)/5_5_spares_placed.def
