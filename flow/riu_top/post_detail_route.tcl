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
    }
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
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
  global_route -start_incremental
  dict for {name master} $resize {
    puts "routed slew: $name [[[$block findInst $name] getMaster] getName] -> $master"
    [$block findInst $name] setPlacementStatus PLACED
    replace_cell [get_cells $name] $master
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name master} $resize {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
set left [riu_top_slow_buffers $slew_limit $buffer_sizes]
if {[dict size $left]} {
  puts "routed slew: [dict size $left] buffers still over the limit"
}
set_max_transition $slew_limit [current_design]

# Routed hold repair
# Sign-off reads hold at FF some 9 ps below this session's figure on the same extracted wires: on cf35669,
# scan_in[78] into a merge FIFO entry's scan input had +7.3 ps here and -1.3 ps in sign-off. So hold is repaired
# once more on the extracted wires, with a margin of 20 ps, and only the new buffers may move and only their
# nets are routed again.
set hold_margin 20
set old_insts {}
set locked {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
global_route -end_incremental
puts "routed hold: [llength $new_insts] hold buffers added, $rerouted nets routed again"
if {[llength $new_insts]} {
  detailed_route {*}$::all_args
}

write_def $::env(RESULTS_DIR)/5_2_route.def
