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

# Global route as release 1.2 left it
# Its routed slew repair routes a few nets after the flow's overflow guard, so the ECO is held to the edges over
# capacity that it finds here, and its own nets must be on none.
set start [clock seconds]
source $::env(RIU_COMMON)/guards.tcl
source $::env(RIU_FLOW_DIR)/channel_tracks.tcl
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_4_eco_congestion_before.rpt
lassign [riu_overflow $::env(RESULTS_DIR)/5_4_eco_congestion_before.rpt] edges_before worst_before
eco_note "global route\tbefore\t$edges_before gcell edges over capacity"
file delete $::env(RIU_ECO_CHANNEL)
riu_top_channel_tracks first $::env(RIU_ECO_CHANNEL)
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

# Full adders on the input ports' paths
# The router's timing model leaves the adder's arc from CON to SN out of late paths and times it too slowly in
# early ones, so the top's models were optimistic at the ports whose paths use it (review finding V-1). SN is
# made here by an XOR and an XNOR of the adder's inputs. An adder whose CON still drives logic stays for it, and
# one whose CON was open goes.
proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

set adders {}
set seen {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach sink [eco_sinks $net] {
    set inst [$sink getInst]
    if {[dict exists $seen [$inst getName]] || [eco_is_register $inst]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[string match FAx1_* [[$inst getMaster] getName]]} {
      lappend adders $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}

set adder_count 0
foreach adder [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $adders] {
  set name [$adder getName]
  set flavour [lindex [split [[$adder getMaster] getName] _] end]
  set nets {}
  foreach pin {A B CI CON SN} {
    dict set nets $pin [[$adder findITerm $pin] getNet]
  }
  set sum [dict get $nets SN]
  if {$sum eq "NULL" || ![llength [eco_sinks $sum]] && ![llength [$sum getBTerms]]} {
    continue
  }
  lassign [$adder getLocation] x y
  set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set index [incr adder_count]
  set half [odb::dbNet_create $block eco_adder_${index}_half]
  place_inst -name eco_adder_${index}_xor -cell XOR2x1_ASAP7_75t_$flavour -location $place -status PLACED
  place_inst -name eco_adder_${index}_sum -cell XNOR2x1_ASAP7_75t_$flavour -location $place -status PLACED
  set xor [$block findInst eco_adder_${index}_xor]
  set xnor [$block findInst eco_adder_${index}_sum]
  set kept {}
  foreach pin {A B CI SN} {
    lappend kept [[dict get $nets $pin] isDoNotTouch]
    [dict get $nets $pin] setDoNotTouch 0
  }
  [$adder findITerm SN] disconnect
  [$xor findITerm A] connect [dict get $nets A]
  [$xor findITerm B] connect [dict get $nets B]
  [$xor findITerm Y] connect $half
  [$xnor findITerm A] connect $half
  [$xnor findITerm B] connect [dict get $nets CI]
  [$xnor findITerm Y] connect $sum
  foreach pin {A B CI SN} flag $kept {
    [dict get $nets $pin] setDoNotTouch $flag
  }
  lappend new_cells $xor $xnor
  lappend touched_nets [dict get $nets A] [dict get $nets B] [dict get $nets CI] $half $sum
  set carry [dict get $nets CON]
  if {$carry eq "NULL" || ![llength [eco_sinks $carry]] && ![llength [$carry getBTerms]]} {
    eco_note "adder\t$name\t[[$adder getMaster] getName]\tremoved, SN by eco_adder_${index}_xor and _sum"
    foreach pin {A B CI CON} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$adder findITerm $pin] disconnect
      }
    }
    if {$carry ne "NULL" && ![llength [$carry getITerms]]} {
      odb::dbNet_destroy $carry
    }
    odb::dbInst_destroy $adder
  } else {
    eco_note "adder\t$name\t[[$adder getMaster] getName]\tkept for CON, SN by eco_adder_${index}_xor and _sum"
  }
}
eco_note "adders\t[llength $adders] on input paths\t$adder_count with SN in use"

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
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_4_eco_congestion.rpt
riu_top_channel_tracks repaired $::env(RIU_ECO_CHANNEL)
lassign [riu_overflow $::env(RESULTS_DIR)/5_4_eco_congestion.rpt] edges worst
eco_note "global route\tafter\t$edges gcell edges over capacity"
if {$edges > $edges_before} {
  error "eco: the global route of the changed nets left $edges edges over capacity, against $edges_before before"
}
if {[file exists $::env(RESULTS_DIR)/5_4_eco_congestion.rpt]} {
  set channel [open $::env(RESULTS_DIR)/5_4_eco_congestion.rpt]
  set congestion [read $channel]
  close $channel
  foreach name $rerouted {
    if {[string first "net:$name " "$congestion "] >= 0 || [string first "net:$name\n" $congestion] >= 0} {
      error "eco: changed net $name is on an edge over capacity"
    }
  }
}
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
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_4_eco_hold_congestion.rpt
lassign [riu_overflow $::env(RESULTS_DIR)/5_4_eco_hold_congestion.rpt] edges worst
if {$edges > $edges_before} {
  error "eco: the global route of the hold buffers left $edges edges over capacity"
}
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
