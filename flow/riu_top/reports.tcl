# Timing, clock and hold-buffer summaries of the top, written by the hooks from the clock tree on

proc riu_top_scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Clock arrival of a rising edge at a pin in one scene, early and late, in ps
proc riu_top_arrival {pin scene} {
  set clock [get_name [lindex [all_clocks] 0]]
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "riu_top_arrival: no clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc riu_top_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "riu_slice"} {
      lappend slices [$inst getName]
    }
  }
  return [lsort $slices]
}

# The slice's register insertion, as its timing view states it for a clock pin slew of about 20 ps
proc riu_top_slice_insertion {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set found [string first max_clock_tree_path $text]
  if {$found < 0 || ![regexp {values\s*\(\s*"([0-9.eE+-]+),\s*([0-9.eE+-]+),\s*([0-9.eE+-]+),\s*([0-9.eE+-]+)} \
        [string range $text $found end] -> at0 at5 at10 at20]} {
    return ""
  }
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  return [expr {$at20 * $scale}]
}

# Worst setup and hold slack and TNS at each corner, the scan paths apart, and the worst hold between the
# slices and the spine
proc riu_top_timing_summary {stage} {
  set report [open $::env(RIU_TOP_REPORTS)/${stage}_timing.txt w]
  set slice_outputs [get_pins -quiet -filter "direction == output" [lmap name [riu_top_slices] {string cat $name /*}]]
  set slice_inputs [get_pins -quiet -filter "direction == input" [lmap name [riu_top_slices] {string cat $name /*}]]
  foreach scene [riu_top_scenes] {
    foreach {side name} {max setup min hold} {
      foreach kind {functional scan} {
        set worst($kind) ""
        set tns($kind) 0.0
      }
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set kind [expr {[string match *scan* $start] || [string match *scan* $end] || [string match */SI $end] ? "scan" : "functional"}]
        set slack [get_property $path slack]
        if {$worst($kind) eq "" || $slack < [lindex $worst($kind) 0]} {
          set worst($kind) [list $slack $start $end]
        }
        if {$slack < 0} {
          set tns($kind) [expr {$tns($kind) + $slack}]
        }
      }
      foreach kind {functional scan} {
        lassign $worst($kind) slack start end
        puts $report [format "%-5s %-5s %-10s worst %8.1f ps, TNS %10.1f ps  %s -> %s" $scene $name $kind $slack \
          $tns($kind) $start $end]
      }
    }
    foreach {label selection} [list "slice to spine" [list -from $slice_outputs] "spine to slice" [list -to $slice_inputs]] {
      set path [find_timing_paths -path_delay min -scenes $scene {*}$selection -group_path_count 1]
      puts $report [format "%-5s hold  %-14s worst %8.1f ps  %s -> %s" $scene $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $report [riu_top_hold_buffers]
  close $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > $::env(RIU_TOP_REPORTS)/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(RIU_TOP_REPORTS)/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::env(RIU_TOP_REPORTS)/${stage}_electrical.txt
}

# Hold buffers against the spine's standard-cell area (taps and fill left out)
proc riu_top_hold_buffers {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [format "hold buffers: %d in %.1f um2, %.1f%% of %.1f um2 of cells" $count $hold [expr {100.0 * $hold / $cells}] $cells]
}

# Taps, the spine's registers and both levels' insertion and skew at each corner. The slices' registers lie
# behind their clock pins by the insertion that each corner's view states. The spine's spare flops hang on the
# tree and count among its registers.
proc riu_top_clock_summary {stage} {
  set report [open $::env(RIU_TOP_REPORTS)/${stage}_clock.txt w]
  set views [dict create slow $::env(RIU_SLICE_SLOW_LIB) fast $::env(RIU_SLICE_FAST_LIB)]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "riu_slice"} {
      lappend registers $pin
    }
  }
  foreach scene [riu_top_scenes] {
    set insertion [riu_top_slice_insertion [dict get $views $scene]]
    set taps {}
    foreach name [riu_top_slices] {
      lassign [riu_top_arrival [get_pins $name/core_clk] $scene] early late
      lappend taps $late
      puts $report [format "%-5s %-9s core_clk late %6.1f ps, early %6.1f ps" $scene $name $late $early]
    }
    set spine [lmap pin $registers {lindex [riu_top_arrival $pin $scene] 1}]
    set spine_min [tcl::mathfunc::min {*}$spine]
    set spine_max [tcl::mathfunc::max {*}$spine]
    set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
    set tap_min [tcl::mathfunc::min {*}$taps]
    set tap_max [tcl::mathfunc::max {*}$taps]
    puts $report [format "%-5s tap-to-tap skew %.1f ps" $scene [expr {$tap_max - $tap_min}]]
    puts $report [format "%-5s spine registers: %d, %.1f to %.1f ps, mean %.1f ps" $scene [llength $spine] \
      $spine_min $spine_max $spine_mean]
    if {$insertion eq ""} {
      puts $report "$scene slice view states no insertion"
      continue
    }
    set slice_max [expr {$tap_max + $insertion}]
    set slice_min [expr {$tap_min + $insertion}]
    puts $report [format "%-5s slice registers: %.1f ps behind the pin, latest at %.1f ps" $scene $insertion $slice_max]
    puts $report [format "%-5s both levels: insertion %.1f ps, spread of the spine against the slices %.1f ps" $scene \
      [expr {max($spine_max, $slice_max)}] [expr {max($spine_max, $slice_max) - min($spine_min, $slice_min)}]]
  }
  close $report
  report_clock_skew -digits 1 >> $::env(RIU_TOP_REPORTS)/${stage}_clock.txt
}
