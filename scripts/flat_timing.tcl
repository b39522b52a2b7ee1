# Flat timing of both levels from their netlists and extracted parasitics, one mode and one corner a session

set top $::env(RIU_FLAT_TOP)
set mode $::env(RIU_FLAT_MODE)
set corner $::env(RIU_FLAT_CORNER)
set out $::env(RIU_FLAT_OUT)
file mkdir $out

# Libraries and netlists
# The LEFs are read only so that the SRAMs are known as blocks and stay out of the clock sinks.
foreach lef $::env(RIU_FLAT_LEFS) {
  read_lef $lef
}
foreach liberty $::env(RIU_FLAT_LIBS) {
  read_liberty $liberty
}
foreach netlist $::env(RIU_FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

# Parasitics
# Each placed slice gets the slice's own SPEF under its instance path.
set slices {}
if {$top eq "riu_top"} {
  read_spef $::env(RIU_FLAT_TOP_SPEF)
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match riu_slice* [get_property $cell ref_name]]} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort $slices]
  if {[llength $slices] != 4} {
    error "flat_timing: expected four slices in $top, found [llength $slices]: $slices"
  }
  foreach slice $slices {
    read_spef -path $slice $::env(RIU_FLAT_SLICE_SPEF)
  }
} else {
  read_spef $::env(RIU_FLAT_SLICE_SPEF)
}

# Constraints of the mode, on the built tree
# The SDC is read after the SPEF, because its port budgets count from the registers' mean clock arrival.
set clock_tree_built 1
source $::env(RIU_FLAT_SDC)
set_propagated_clock [all_clocks]

set summary [open $out/summary.tsv w]
puts $summary "session\t$top\t$mode\t$corner"

# Parasitic annotation
# Only drivers without a load (unused SRAM data bits, unused carry outputs) may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    incr loaded
    puts "flat_timing: no parasitics on $name, which drives a load"
  }
}
puts $summary "annotation\t$unannotated\t$loaded"

# Slack, TNS and violators by kind
proc path_kind {start end} {
  if {[regexp {^scan_} $start] || [regexp {^scan_} $end] || [string match */SI $end]} {
    return scan
  }
  return functional
}

foreach {check side} {setup max hold min} {
  foreach kind {functional scan} {
    set worst($kind) ""
    set tns($kind) 0.0
    set violators($kind) 0
    set endpoints($kind) 0
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set kind [path_kind $start $end]
    incr endpoints($kind)
    if {$worst($kind) eq "" || $slack < [lindex $worst($kind) 0]} {
      set worst($kind) [list $slack $start $end]
    }
    if {$slack < 0} {
      set tns($kind) [expr {$tns($kind) + $slack}]
      incr violators($kind)
    }
  }
  foreach kind {functional scan} {
    if {$worst($kind) eq ""} {
      puts $summary [join [list slack $check $kind none 0 0 0 - -] "\t"]
      continue
    }
    lassign $worst($kind) slack start end
    puts $summary [join [list slack $check $kind [format %.2f $slack] [format %.2f $tns($kind)] \
      $violators($kind) $endpoints($kind) $start $end] "\t"]
  }
}

set paths [open $out/paths.txt w]
puts $paths "$top, $mode mode, $corner corner\n"
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1}
  puts $paths $text
}

# Paths across the boundary, each slice and direction
# A path through a slice input ends inside that slice, and one through a slice output starts there, because
# both ends of every slice port are registered.
foreach slice $slices {
  set pins [get_pins $slice/*]
  foreach {direction filter} {into input out_of output} {
    set functional {}
    set scan {}
    foreach pin $pins {
      set name [get_property $pin name]
      if {[get_property $pin direction] ne $filter || $name eq "core_clk"} {
        continue
      }
      if {[string match scan_* $name]} {
        lappend scan $pin
      } else {
        lappend functional $pin
      }
    }
    foreach {check side} {setup max hold min} {
      foreach kind {functional scan} {
        set through [set $kind]
        set found {}
        if {[llength $through]} {
          set found [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $found]} {
          puts $summary [join [list boundary $slice $direction $check $kind none - -] "\t"]
          continue
        }
        set path [lindex $found 0]
        puts $summary [join [list boundary $slice $direction $check $kind [format %.2f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
        if {$kind eq "functional"} {
          puts $paths "Worst $check path $direction $slice"
          with_output_to_variable text {report_checks -path_delay $side -through $through \
            -group_path_count 1 -fields {capacitance slew fanout} -digits 1}
          puts $paths $text
        }
      }
    }
  }
}
close $paths

# Clock arrival at every register
# SRAMs and clock gates are no sinks of the tree, as in the sign-off convention. A register that no clock
# edge reaches in this mode (behind a clock gate whose test enable is held) is written as none.
proc level_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return [expr {$::top eq "riu_top" ? "spine" : $::top}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set clock [open $out/clock.tsv w]
set sum [dict create]
set count [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level [level_of $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    puts $clock [join [list register $level $name none none] "\t"]
    continue
  }
  puts $clock [join [list register $level $name [format %.2f $early] [format %.2f $late]] "\t"]
  if {![dict exists $sum $level]} {
    dict set sum $level 0.0
  }
  dict incr count $level
  dict set sum $level [expr {[dict get $sum $level] + ($early + $late) / 2.0}]
}

# Taps, read at the first cells inside each slice that its clock pin drives
foreach slice $slices {
  set loads [get_pins -quiet -of_objects [get_nets $slice/core_clk]]
  if {![llength $loads]} {
    error "flat_timing: nothing inside $slice is driven by its core_clk"
  }
  foreach pin $loads {
    puts $clock [join [list tap $slice [get_full_name $pin] [format %.2f [get_property $pin arrival_min_rise]] \
      [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
  }
}
close $clock

# Timing at the slice ports
# An input is read at its loads just inside the slice, an output at the inputs of its driver there, both against
# the mean clock arrival at that slice's registers, so that the slice's own run on its budgets gives figures to
# set beside them.
proc port_times {prefix port direction} {
  set net [get_nets $prefix$port]
  set times {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    if {$direction eq "input"} {
      lappend times [list [get_full_name $pin] [pin_time $pin arrival_max max 0] [pin_time $pin arrival_min min 0]]
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      lappend times [list [get_full_name $input] [pin_time $input arrival_max min 1] [pin_time $input arrival_min max -1]]
    }
  }
  return $times
}

# The latest or earliest of a pin's rise and fall times; with a sign, the required time (arrival plus or minus slack)
proc pin_time {pin arrival pick sign} {
  set slack [string map {arrival slack} $arrival]
  set values {}
  foreach edge {rise fall} {
    set time [get_property $pin ${arrival}_$edge]
    set margin [get_property $pin ${slack}_$edge]
    if {![finite $time] || ($sign != 0 && ![finite $margin])} {
      continue
    }
    lappend values [expr {$sign == 0 ? $time : $time + $sign * $margin}]
  }
  return [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "INF"}]
}

# How the top uses a slice port: an input can be tied there, and an output left without a load
proc top_use {pin direction} {
  set net [get_nets -quiet -of_objects $pin]
  set others {}
  if {[llength $net]} {
    set others [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "input" ? "output" : "input"}]"]
  }
  if {$direction eq "output"} {
    return [expr {[llength $others] ? "loaded" : "unloaded"}]
  }
  foreach driver $others {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return tied
    }
  }
  return [expr {[llength $others] ? "driven" : "undriven"}]
}

set ports [open $out/ports.tsv w]
set levels [expr {[llength $slices] ? $slices : [list $top]}]
foreach level $levels {
  if {![dict exists $count $level]} {
    error "flat_timing: no register of $level has a clock arrival"
  }
  set mean [expr {[dict get $sum $level] / [dict get $count $level]}]
  puts $ports [join [list mean $level [format %.2f $mean]] "\t"]
  if {$level eq $top} {
    set prefix ""
    set pins [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
  } else {
    set prefix $level/
    set pins [lmap pin [get_pins $level/*] {
      list [get_property $pin name] [get_property $pin direction] [top_use $pin [get_property $pin direction]]
    }]
  }
  foreach entry [lsort -index 0 $pins] {
    lassign $entry port direction use
    if {$use eq ""} {
      set use -
    }
    if {$port eq "core_clk"} {
      continue
    }
    set times [port_times $prefix $port $direction]
    if {![llength $times]} {
      puts $ports [join [list port $level $port $direction $use - untimed untimed] "\t"]
      continue
    }
    foreach row $times {
      set pin [string range [lindex $row 0] [string length $prefix] end]
      set figures [lmap time [lrange $row 1 2] {
        if {[finite $time]} {format %.2f [expr {$time - $mean}]} else {string cat untimed}
      }]
      puts $ports [join [list port $level $port $direction $use $pin {*}$figures] "\t"]
    }
  }
}
close $ports

puts $summary "done"
close $summary
