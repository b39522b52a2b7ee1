# Spine branches balanced against the slices, then repair with the port budgets on the built tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins of the registers fed from a net, through the tree builder's buffers and inverters
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
      set pins [concat $pins [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {![string match ICG* $master] && [[$inst getMaster] isSequential]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The slices' registers lie behind their clock pins by the insertion that their slow view states as a clock
# tree path. Until the view gives one, the plan's figure stands in.
set insertion $::env(RIU_SLICE_CLOCK_INSERTION)
set view [open $::env(RIU_SLICE_SLOW_LIB)]
set text [read $view]
close $view
set found [string first max_clock_tree_path $text]
if {$found >= 0 && [regexp {values\s*\(\s*"([0-9.eE+-]+)} [string range $text $found end] -> value]} {
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set insertion [expr {$value * $scale}]
  puts "htree balance: slice insertion $insertion ps from its timing view"
} else {
  puts "htree balance: the slice's timing view states no insertion, $insertion ps assumed"
}

set tap_arrival 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "riu_slice"} {
    set tap_arrival [expr {max($tap_arrival, [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise])}]
  }
}
set target [expr {$tap_arrival + $insertion}]

# Each group of spine registers is delayed at its root until its mean arrival is within half a pad of the target.
set groups [list htree_spine/A [registers_below [[[$block findInst htree_spine] findITerm Y] getNet]]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend groups [$inst getName]/CLK [registers_below [[$inst findITerm GCLK] getNet]]
  }
}
set pad_cell BUFx2_ASAP7_75t_R
set pads 0
# A pad moves a group by about 30 ps at SS, and routing delays each group's clock further, by up to 25 ps more
# than the tree step's estimate on 4f7030c. A group that lands late costs hold at the slice ports: the slices
# hold their outputs only for the budget's time after their register mean, and on 4f7030c pads that overshot
# their aim by up to 21 ps left the merge FIFO's latest entry 70 ps after that mean. So a group takes a pad
# only while the last pad's step keeps it within 5 ps of its aim.
set last_step 0.0
foreach {root pins} $groups {
  set fifo [string match u_flit_merge.* $root]
  set aim [expr {$target - ($fifo ? $::env(RIU_MERGE_FIFO_LEAD) : $::env(RIU_SPINE_LEAD))}]
  set before [mean_arrival $pins]
  set arrival $before
  set step 0.0
  while {$aim - $arrival > 5.0 && $arrival + $last_step <= $aim + 5.0} {
    set root_pin [get_pins $root]
    set location [[[sta::sta_to_db_pin $root_pin] getInst] getLocation]
    insert_buffer -buffer_cell $pad_cell -load_pins $root_pin -buffer_name htree_pad$pads -net_name htree_pad$pads \
      -location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
                      [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
    incr pads
    estimate_parasitics -placement
    set later [mean_arrival $pins]
    set step [expr {$later - $arrival}]
    set arrival $later
    if {$step <= 0.0} {
      error "htree balance: a pad at $root did not delay its registers"
    }
    set last_step $step
  }
  puts [format "htree balance: %-60s %4d registers, %6.1f -> %6.1f ps (aim %.1f)" $root [llength $pins] $before $arrival $aim]
}
puts [format "htree balance: taps at %.1f ps, target %.1f ps, %d pads" $tap_arrival $target $pads]

detailed_placement

# The chains were stitched by place before the tree existed, so most links crossed between clock branches and
# each wanted hold buffers. They are stitched again along the tree.
source $::env(RIU_SCRIPTS)/scan_reorder.tcl

# Port budgets count from the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RIU_SDC)
estimate_parasitics -placement

# Hold delay put on a port's own net, ahead of its input buffer, slows every path from that port. On the write
# streams it took 213 ps at SS off the long paths through the ingress hash, which had 94 ps of hold to spare at
# FF, to pad the short ones. The port nets are left as they are, so that hold repair buffers the short paths'
# loads behind the input buffer instead.
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
source $::env(RIU_TOOL_HOOKS)
riu_repair_for_slack
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# taps, spine registers and slack on the built tree
source $::env(RIU_FLOW_DIR)/reports.tcl
riu_top_timing_summary cts
riu_top_clock_summary cts
set report [open $::env(RIU_TOP_REPORTS)/cts_clock.txt a]
puts $report [format "balance: slice insertion %.1f ps, spine target %.1f ps, %d pads" $insertion $target $pads]
close $report

file mkdir [file dirname $::env(RIU_TOP_CTS_DEF)]
write_def $::env(RIU_TOP_CTS_DEF)
