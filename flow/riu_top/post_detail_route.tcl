source $::env(RIU_COMMON)/guards.tcl

# Routed slew repair
# Global routing underestimates some long slice-bus nets that the router weaves through the channel's east end:
# one BUFx4 on 150 um came out at 366 ps against 320 at SS, where the global route's wires gave it under
# 224. Buffers are sized here on extracted wires, and only their nets are routed again.
set block [ord::get_db_block]
set slew_limit 320
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
define_process_corner -ext_model_index 0 X

proc riu_top_slow_buffers {limit sizes} {
  set spef $::env(RESULTS_DIR)/5_2_slew.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> load]} {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins $load]]
    if {[$pin isOutputSignal]} {
      continue
    }
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $found [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[RL])$} $master -> size flavour]} {
      puts "routed slew: $load is driven by $master, which is no buffer; left alone"
      continue
    }
    set next [lindex $sizes [expr {min([lsearch $sizes $size] + 2, [llength $sizes] - 1)}]]
    if {$next ne $size} {
      dict set found [$driver getName] ${next}_$flavour
    } else {
      dict set found [$driver getName] split_$flavour
    }
  }
  return $found
}

# A net whose driver is already the largest buffer gets a second buffer halfway along its path: east along the
# channel first and then down the leg, or the other way where that first leg would cross a slice. On bdaa9e3 one
# such net ran 300 um from the channel's west end to the leg's south end (366 ps at SS on a BUFx16f).
proc riu_top_over_block {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc riu_top_split_net {block driver flavour} {
  set output [$driver findITerm Y]
  set net [$output getNet]
  lassign [$output getAvgXY] ok x0 y0
  set loads 0
  set x1 0.0
  set y1 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set x1 [expr {$x1 + $x}]
      set y1 [expr {$y1 + $y}]
      incr loads
    }
  }
  set x1 [expr {$x1 / $loads}]
  set y1 [expr {$y1 / $loads}]
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set dx [expr {$x1 > $x0 ? 1 : -1}]
  set dy [expr {$y1 > $y0 ? 1 : -1}]
  # horizontal first, then vertical first
  set along_x [expr {min($half, abs($x1 - $x0))}]
  set candidates [list \
    [list [expr {$x0 + $dx * $along_x}] [expr {$y0 + $dy * ($half - $along_x)}]] \
    [list [expr {$x0 + $dx * ($half - min($half, abs($y1 - $y0)))}] [expr {$y0 + $dy * min($half, abs($y1 - $y0))}]]]
  set units [$block getDbUnitsPerMicron]
  set place ""
  foreach candidate $candidates {
    lassign $candidate x y
    if {![riu_top_over_block $block $x $y]} {
      set place [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      break
    }
  }
  if {$place eq ""} {
    error "routed slew: no place off the slices halfway along [$net getName]"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # A flit bus net is kept from repair (bus_drivers.tcl), and both of its halves stay so.
  set kept [$net isDoNotTouch]
  if {$kept} {
    unset_dont_touch [get_nets [$net getName]]
  }
  insert_buffer -buffer_cell BUFx12f_$flavour -net [get_nets [$net getName]] -location $place \
    -buffer_name slew_split -net_name slew_split
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts "routed slew: [$net getName] from [$driver getName] split by [$inst getName] at $place um"
      if {$kept} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
          }
        }
      }
      return $inst
    }
  }
  error "routed slew: no buffer was inserted on [$net getName]"
}

# Routed hold repair
# Sign-off reads hold at FF some 9 ps below this session's figure on the same extracted wires: on cf35669,
# scan_in[78] into a merge FIFO entry's scan input had +7.3 ps here and -1.3 ps in sign-off. So hold is repaired
# once more on the extracted wires, with a margin of 20 ps, and only the new buffers may move and only their
# nets are routed again.
set hold_margin 20
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_hold.spef

# Routed setup repair
# The extracted wires read up to 16 ps slower than the global route's estimate on the write-stream inputs.
# Cells on paths under the flow's setup margin are swapped to the faster Vt here. A swap keeps the cell's
# footprint and pins, so no wire changes. The margin is the flow's SETUP_SLACK_MARGIN, which this stage does
# not get.
set setup_margin 80
source $::env(RIU_TOOL_HOOKS)
riu_repair_for_slack
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
set old_insts {}
set locked {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
riu_clear_route_markers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
riu_end_incremental_route $::env(REPORTS_DIR)/congestion_routed_hold.rpt "the routed hold repair"
puts "routed hold: [llength $new_insts] hold buffers added, $rerouted nets routed again"
if {[llength $new_insts]} {
  detailed_route {*}$::all_args
}

# Slew is checked after the hold buffers, whose routes can lengthen the nets around them: on bdaa9e3 a net
# that met the limit before the hold repair was at 366 ps after it.
for {set round 1} {$round <= 3} {incr round} {
  set resize [riu_top_slow_buffers [expr {0.9 * $slew_limit}] $buffer_sizes]
  puts "routed slew: round $round, [dict size $resize] buffers within 10% of the limit"
  if {![dict size $resize]} {
    break
  }

  # Only the resized buffers may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  riu_clear_route_markers
  global_route -start_incremental
  set touched {}
  dict for {name master} $resize {
    set inst [$block findInst $name]
    if {[string match split_* $master]} {
      set new_inst [riu_top_split_net $block $inst [string range $master 6 end]]
      $new_inst setPlacementStatus PLACED
      lappend touched [$new_inst getName]
      continue
    }
    puts "routed slew: $name [[$inst getMaster] getName] -> $master"
    $inst setPlacementStatus PLACED
    replace_cell [get_cells $name] $master
    lappend touched $name
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  riu_end_incremental_route $::env(REPORTS_DIR)/congestion_routed_slew_$round.rpt "routed slew round $round"
  detailed_route {*}$::all_args
}
set left [riu_top_slow_buffers $slew_limit $buffer_sizes]
if {[dict size $left]} {
  puts "routed slew: [dict size $left] buffers still over the limit"
}
set_max_transition $slew_limit [current_design]

write_def $::env(RESULTS_DIR)/5_2_route.def
