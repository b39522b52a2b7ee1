# Port timing of a routed level at one corner, against which scripts/check_views.py holds its Liberty view

set started [clock seconds]
foreach library $::env(RIU_ARC_LIBS) {
  read_liberty $library
}
read_verilog $::env(RIU_ARC_NETLIST)
link_design $::env(RIU_ARC_TOP)

# A small case without a layout is timed on its pins alone.
if {$::env(RIU_ARC_SPEF) ne ""} {
  read_spef $::env(RIU_ARC_SPEF)
}

# Clock and derates as committed, against an ideal edge at the clock port
# The uncertainty is taken off, because the timing model leaves it to the integrator's own constraints.
set clock_period 1250
source $::env(RIU_ARC_CLOCK_SDC)
set_clock_uncertainty 0 [get_clocks core_clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set period [get_property [get_clocks core_clk] period]

# Every port at zero delay with no driving cell, outputs with the stated load
set clock_port [get_ports core_clk]
set inputs [delete_from_list [all_inputs] $clock_port]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load $::env(RIU_ARC_LOAD) [all_outputs]

# The models were written with these ports' hold removed, as the level's SDC does (the top's asynchronous reset).
foreach name $::env(RIU_ARC_NO_HOLD) {
  set_false_path -hold -from [get_ports $name]
}

# Setup and hold as the model counts them, from the port to the capturing register's clock pin, and
# clock-to-output at the port. With no uncertainty and zero port delays both come straight from the slack.
# Each edge of each port is reported apart, and a port edge with no path is written as none.
set out [open $::env(RIU_ARC_OUT) w]
puts $out [join {port arc edge ps startpoint endpoint} "\t"]
set items 0
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set arcs {setup max from hold min from}
  } else {
    set arcs {output_max max to output_min min to}
  }
  foreach edge {rise fall} {
    foreach {arc side end} $arcs {
      incr items
      set path [lindex [find_timing_paths -path_delay $side -${edge}_$end $port -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        puts $out [join [list $name $arc $edge none - -] "\t"]
        continue
      }
      set slack [get_property $path slack]
      set value [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] \
        output_max [expr {$period - $slack}] output_min $slack] $arc]
      puts $out [join [list $name $arc $edge [format %.2f $value] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
    }
  }
}
puts $out "# $items items in [expr {[clock seconds] - $started}] s"
close $out
