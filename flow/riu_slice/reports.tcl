# Timing and clock summaries written by the slice hooks after placement

# Worst slack and TNS at each corner, and the worst paths in full
proc riu_timing_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing_summary.rpt w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {side name} {max setup min hold} {
      set slack 1e30
      set tns 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
        set value [get_property $path slack]
        set slack [expr {min($slack, $value)}]
        if {$value < 0} {
          set tns [expr {$tns + $value}]
        }
      }
      puts $report [format "%-5s %-5s worst slack %8.1f ps, TNS %10.1f ps" $corner $name $slack $tns]
    }
  }
  puts $report [format "standard-cell area %.1f um2" [riu_cell_area]]
  close $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_electrical.rpt
}

# Standard-cell area, taps included, fill left out
proc riu_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $units / $units}]
}

# Clock arrival of a rising edge at each pin, midway between early and late, in ps
proc riu_clock_arrivals {pins corner} {
  set clock [get_name [lindex [all_clocks] 0]]
  set head "($clock ^) r "
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Clock pins of the registers on paths to and from the ports
# scan_en is left out, since every mode of sign-off holds it constant.
proc riu_port_register_pins {} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set ends {}
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  set found {}
  foreach pin $ends {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return [dict values $found]
}

# Insertion delay, spread and skew of the register tree at each corner, and
# where the SRAMs and the port registers stand against the mean
proc riu_clock_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_clock.rpt w]
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $blocks} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  set ports [riu_port_register_pins]
  puts $report "[llength $registers] register clock pins, [llength $ports] of them on port paths, [llength $srams] SRAM clock pins"
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set arrivals [riu_clock_arrivals $registers $corner]
    set times [dict values $arrivals]
    if {[llength $times] == 0} {
      puts $report "$corner: no propagated arrival at any register"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-5s registers: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set port_times [dict values [riu_clock_arrivals $ports $corner]]
    if {[llength $port_times]} {
      puts $report [format "%-5s port registers: %.1f to %.1f ps, at most %.1f ps from the mean" $corner \
        [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
        [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]]
    }
    dict for {pin time} [riu_clock_arrivals $srams $corner] {
      puts $report [format "%-5s %-48s %.1f ps (%+.1f ps from the mean)" $corner $pin $time [expr {$time - $mean}]]
    }
  }
  close $report
  report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/${stage}_clock.rpt
  report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/${stage}_clock.rpt
}
