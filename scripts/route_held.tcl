# Routes the listed nets of a patched layout while every other wire is held

source $::env(SCRIPTS_DIR)/util.tcl

# layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RIU_HELD_DEF)
set block [ord::get_db_block]

# nets to route
set channel [open $::env(RIU_HELD_NETS)]
set listed {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $channel
if {![dict size $listed]} {
  error "route_held: $::env(RIU_HELD_NETS) lists no net"
}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: net $name is not in $::env(RIU_HELD_DEF)"
  }
  if {[$net isSpecial]} {
    error "route_held: net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "route_held: $name still had wiring, which is removed"
    odb::dbWire_destroy [$net getWire]
  }
}

# Freed nets
# A cell put into a routed layout finds other nets' wires over it on M1 and
# M2, which can shut in its pins or break spacing to its own shapes. Signal
# nets with a wire there within 0.04 um of a cell in RIU_HELD_FREE_CELLS are
# routed again with the listed ones, and named in RIU_HELD_FREED. Clock nets
# are never freed.
set freed {}
set units [$block getDbUnitsPerMicron]
set bin [expr {10 * $units}]
set bins {}
set margin [expr {round(0.04 * $units)}]
set channel [open $::env(RIU_HELD_FREE_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_held: no cell $name to free"
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by $area
    }
  }
}
close $channel

proc route_held_near {shape} {
  global bins bin
  if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} {
    return 0
  }
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach area [dict get $bins $bx,$by] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

if {[dict size $bins]} {
  set probe [odb::dbShape]
  set probes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]] || [$net getSigType] ne "SIGNAL"
        || [$net getWire] eq "NULL"} {
      continue
    }
    $probes begin [$net getWire]
    while {[$probes next $probe]} {
      if {[route_held_near $probe]} {
        dict set freed [$net getName] 1
        break
      }
    }
  }
  foreach name [dict keys $freed] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set listed $name 1
  }
}
set channel [open $::env(RIU_HELD_FREED) w]
foreach name [lsort [dict keys $freed]] {
  puts $channel $name
}
close $channel
puts "route_held: [dict size $freed] nets freed over the new cells"

# Held nets
# The router moves regular wires of other nets to make way, even FIXED ones, but never special wiring. Every
# other net is made special, and each shape of its wire (segments at their own or the rule's width, patches
# and vias) becomes a special box of the same geometry. Nets without wiring are made special too, so that
# neither router takes them up.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set held {}
set blockages {}
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # The router drops the rule of a special net, and with it the rule's wider spacing (the clock trunks' double
  # spacing). Each wire that the rule governs is copied as a blockage with that spacing instead. Tapered pieces,
  # patches and vias keep the default spacing.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set ruled [expr {[$path cget -rule] ne "NULL"}]
      while {[$paths getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {!$ruled || [$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
          set blockage [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $blockage setMinSpacing [$layer_rule getSpacing]
          lappend blockages $blockage
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  dict set held [$net getName] $count
}
puts "route_held: [dict size $held] nets held as special wiring, [llength $blockages] blockages for their spacing rules,\
  [dict size $listed] nets to route, [expr {[clock seconds] - $start}] s"

# global route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/route_held_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/route_held_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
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

# Checks
# Each blockage lies on its own net's wire, so the check of the whole layout reports shorts and spacing between
# the two. Violations of held nets with blockages alone are left out.
drt::check_drc -output_file $::env(REPORTS_DIR)/route_held_check.rpt
set channel [open $::env(REPORTS_DIR)/route_held_check.rpt]
set violations 0
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set blocked [expr {[lsearch -glob $sources obstruction*] >= 0}]
  set routed 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $listed $name]} {
      set routed 1
    }
  }
  if {$routed || !$blocked} {
    incr violations
  }
}
close $channel
if {$violations > 0} {
  error "route_held: $violations violations after the route (route_held_check.rpt)"
}
foreach name [dict keys $listed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route_held: net $name is unrouted"
  }
}
if {![design_is_routed]} {
  error "route_held: the design has unrouted nets"
}
foreach {name count} $held {
  set net [$block findNet $name]
  set boxes 0
  foreach swire [$net getSWires] {
    incr boxes [llength [$swire getWires]]
  }
  if {$boxes != $count} {
    error "route_held: held net $name has $boxes special boxes, against $count shapes of its wire"
  }
}
puts "route_held: [dict size $listed] nets routed, 0 violations, [dict size $held] nets held"

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_def $::env(RIU_HELD_OUT)
