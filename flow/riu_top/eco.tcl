# Release 1.3 on the routed top of release 1.2: the spine units' reset of rtl/riu_top.sv (review finding L-1)
# The new cells are connected by name, every other cell keeps its place, and only the nets whose pins change are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(RIU_TOOL_HOOKS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set record [open $::env(RIU_ECO_RECORD) w]
define_process_corner -ext_model_index 0 X

proc eco_note {line} {
  puts "eco: $line"
  puts $::record $line
}

proc eco_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
  foreach corner {slow fast} {
    set setup [format %.1f [worst_slack -max -corner $corner]]
    set hold [format %.1f [worst_slack -min -corner $corner]]
    eco_note "slack\t$label\t$corner\tsetup $setup\thold $hold"
  }
}

# Routing settings of the flow's global route
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
source $::env(RIU_FLOW_DIR)/pre_global_route.tcl

eco_slack before
set setup_before [worst_slack -max -corner slow]

# Netlists before and after, without fill and taps, for the equivalence check of the change
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_4_eco_in.v

# Places before the change
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set start [clock seconds]
global_route -start_incremental

# Fan-out trees
# A sink is a scan input, a buffer whose tree ends only on scan inputs, or logic. The gate goes on the net where
# the logic parts from the scan path, so that shifting never passes through it.
proc eco_is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

proc eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_kind {iterm} {
  set inst [$iterm getInst]
  if {[eco_is_buffer $inst]} {
    set kinds {}
    foreach sink [eco_sinks [[$inst findITerm Y] getNet]] {
      lappend kinds [eco_kind $sink]
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  return logic
}

proc eco_split {net} {
  # Past a lone buffer, which for a port is its input buffer at the edge, to where the logic is
  set sinks [eco_sinks $net]
  if {[llength $sinks] == 1 && [eco_is_buffer [[lindex $sinks 0] getInst]] && [eco_kind [lindex $sinks 0]] eq "logic"} {
    return [eco_split [[[[lindex $sinks 0] getInst] findITerm Y] getNet]]
  }
  set logic {}
  set mixed {}
  foreach sink [eco_sinks $net] {
    switch [eco_kind $sink] {
      logic { lappend logic $sink }
      mixed { lappend mixed $sink }
    }
  }
  if {[llength $mixed] == 1 && [llength $logic] == 0} {
    return [eco_split [[[[lindex $mixed 0] getInst] findITerm Y] getNet]]
  }
  if {[llength $mixed]} {
    error "eco: [$net getName] parts logic from scan on more than one branch"
  }
  return [list $net $logic]
}

# Gates
set new_cells {}
set touched_nets {}
set left_nets {}

proc eco_gate {name master net side_net} {
  global block units new_cells touched_nets
  lassign [eco_split $net] root loads
  if {![llength $loads]} {
    error "eco: [$net getName] reaches no logic"
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $loads] / $units}]
  set y [expr {$y / [llength $loads] / $units}]
  place_inst -name $name -cell $master -location [list $x $y] -status PLACED
  set inst [$block findInst $name]
  set live [odb::dbNet_create $block ${name}_live]

  # A net that the flow keeps from repair stays so, and so does the gate's output.
  set kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  [$inst findITerm A] connect $root
  [$inst findITerm B] connect $side_net
  [$inst findITerm Y] connect $live
  foreach load $loads {
    lappend ::left_nets [$load getNet]
    $load disconnect
    $load connect $live
  }
  $root setDoNotTouch $kept
  $live setDoNotTouch $kept
  lappend new_cells $inst
  lappend touched_nets $root $side_net $live
  eco_note "gate\t$name\t$master\t[$root getName]\t[llength $loads] loads\t[format %.2f $x] [format %.2f $y]"
}

# The spine's units: reset by spine_rst_n & sync_rst_n. Both flops hold the complement (QN), so the gate is
# an OR of the two QN nets, put where the reset's tree leaves the pipeline's last flop.
set sync [$block findInst {u_reset_sync.sync_rst_n$_DFF_PN0_}]
set spine [$block findInst {spine_rst_n$_DFF_P_}]
if {$sync eq "NULL" || $spine eq "NULL"} {
  error "eco: the synchronizer's second stage or the spine's reset flop is not in the layout"
}
eco_gate eco_unit_rst_n OR2x2_ASAP7_75t_R [[$spine findITerm QN] getNet] [[$sync findITerm QN] getNet]

# The synchronizer's second stage is a small flop whose output also closes the ports, so a buffer beside it
# drives the gate, which is some 80 um away. Loaded with that wire itself, it cost the port paths 18 ps.
lassign [$sync getLocation] sync_x sync_y
set before_buffer {}
foreach inst [$block getInsts] {
  dict set before_buffer [$inst getName] 1
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins eco_unit_rst_n/B] \
  -location [list [expr {double($sync_x) / $units}] [expr {double($sync_y) / $units}]] \
  -buffer_name eco_sync_buffer -net_name eco_sync_low
foreach inst [$block getInsts] {
  if {![dict exists $before_buffer [$inst getName]]} {
    lappend new_cells $inst
    lappend touched_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    eco_note "buffer\t[$inst getName]\t[[$inst getMaster] getName]\t[[[$inst findITerm Y] getNet] getName]"
  }
}

# Buffers left with nothing to drive
set removed_nets {}
foreach net [lsort -unique $left_nets] {
  if {[llength [eco_sinks $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  lappend touched_nets [[$inst findITerm A] getNet]
  lappend removed_nets [$net getName]
  eco_note "removed\t[$inst getName]\t[[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set touched_nets [lsearch -all -inline -not -exact [lmap net $touched_nets {$net getName}] {}]
foreach name $removed_nets {
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $name]
}
global_connect

# Legal places for the new cells
# Only fill within a few rows of a new cell is taken out, so that the rest of the fill stays where it is.
set window [expr {4.0 * $units}]
set removed_fill 0
foreach cell $new_cells {
  set box [$cell getBBox]
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] - $window && [$other xMin] < [$box xMax] + $window &&
        [$other yMax] > [$box yMin] - $window && [$other yMin] < [$box yMax] + $window} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  eco_note "placed\t[$cell getName]\t[format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]]"
}


# Routes of the changed nets only
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
detailed_route {*}$route_args
eco_note "routed\t[llength $rerouted] nets\t[expr {[clock seconds] - $start}] s\t[join $rerouted { }]"
eco_slack routed
report_checks -path_delay max -corner slow -through [get_pins eco_*/Y] -fields {cap slew fanout} -digits 1
report_checks -path_delay min -corner fast -through [get_pins eco_*/Y] -fields {cap slew fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {cap slew fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# Routed repair where the change needs it
# Hold is repaired to the flow's routed margin of 20 ps, and only if some path now has less, since every path of
# release 1.2 has it. Setup is mended by Vt swaps alone, which change no wire, and only if the change lost slack.
set hold_margin 20
set hold_worst [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set old_insts {}
set locked {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[worst_slack -max -corner slow] < $setup_before - 1.0} {
  riu_repair_for_slack
  repair_timing -setup -setup_margin $setup_before -sequence vt_swap -verbose
}
global_route -start_incremental
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend hold_cells $inst
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set repaired {}
foreach inst $hold_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend repaired [$net getName]
    }
  }
}
global_route -end_incremental
eco_note "hold\t[llength $hold_cells] buffers\t[llength [lsort -unique $repaired]] nets"
if {[llength $hold_cells]} {
  detailed_route {*}$route_args
  eco_slack repaired
}

# Fill, and what the change did to the cells of release 1.2
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set moved 0
set resized 0
foreach {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^(FILLER|DECAP)} [lindex $place 0]]} {
      eco_note "gone\t$name\t[lindex $place 0]"
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [lindex $place 0]]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $place 0]} {
    eco_note "resized\t$name\t[lindex $place 0] -> [[$inst getMaster] getName]"
    incr resized
  }
  if {[$inst getLocation] ne [lrange $place 1 2]} {
    eco_note "moved\t$name\t[lrange $place 1 2] -> [$inst getLocation]"
    incr moved
  }
}
eco_note "summary\t[llength $new_cells] cells added\t$removed_fill fill cells taken out\t$resized resized\t$moved moved\t[expr {[clock seconds] - $start}] s"
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_4_eco.v
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
close $record
