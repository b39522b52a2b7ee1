# Standalone constraints of the routed top for one mode and corner, run through the flow's make
# RIU_SDC_SOURCE is the committed mode SDC, which is resolved and written out. Without it, the session times
# the written file RIU_SDC_OUT instead.

set mode $::env(RIU_SDC_MODE)
set corner $::env(RIU_SDC_CORNER)
set written $::env(RIU_SDC_OUT)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# one corner only, with the slice's view of the same corner
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(RIU_SDC_SLICE_LIB) $::env(RIU_SDC_SRAM_LIB)] {
  read_liberty $library
}
read_db $::env(RIU_SDC_ODB)
read_spef $::env(RIU_SDC_SPEF)

# constraints against the built tree
set ::clock_tree_built 1
set committed [expr {[info exists ::env(RIU_SDC_SOURCE)] && $::env(RIU_SDC_SOURCE) ne ""}]
if {$committed} {
  source $::env(RIU_SDC_SOURCE)
} else {
  read_sdc $written
}
set_propagated_clock [all_clocks]

# worst slack in ns, over every path and over the paths from inputs and to outputs
proc worst {side args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  format %.4f [expr {[tcl::mathfunc::min {*}$slacks] / 1000.0}]
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} {
    lappend inputs $port
  }
}
set slack [open $::env(RIU_SDC_SLACK) w]
puts $slack [join {mode corner constraints setup hold setup_inputs hold_inputs setup_outputs hold_outputs} "\t"]
puts $slack [join [list $mode $corner [expr {$committed ? "committed" : "written"}] [worst max] [worst min] \
  [worst max -from $inputs] [worst min -from $inputs] \
  [worst max -to [all_outputs]] [worst min -to [all_outputs]]] "\t"]
close $slack
if {!$committed} {
  exit
}

# Reference register and its clock arrival
# The committed SDC times every port from the clock pin of the register nearest the mean arrival (at_mean_arrival).
# An input's -max delay then counts from that pin's late arrival and its -min delay from the early one, and an
# output's -max delay from the early arrival and its -min delay from the late one. The written file adds those
# arrivals to the delays, so that it names no register, which the abstract and the Liberty view do not show.
# The mean alone would move every port by half the clock's early-to-late spread. Note that an output path then
# loses the reconvergence credit that it had against the reference pin, a few ps, so it reads slightly worse.
set reference [lindex [at_mean_arrival core_clk] end]
set reference_name [get_full_name $reference]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
set mean [mean_clock_arrival core_clk]
puts [format "reference %s: early %.2f, late %.2f, mean %.2f ps" $reference_name $early $late $mean]

# the constraints as applied, one command a line
write_sdc -digits 4 $written.applied
set file [open $written.applied]
set text [string map [list "\\\n" ""] [read $file]]
close $file
file delete $written.applied

# Commands on single ports are gathered by their options, in the order first met.
set groups {}
set order {}
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$} $line \
        -> command direction value head pin tail]} {
    if {$pin ne $reference_name} {
      error "top_sdc: $line is referenced to $pin, not to $reference_name"
    }
    set side [expr {[string match "* -max*" " $head"] ? "max" : "min"}]
    set offset [dict get {input,max late input,min early output,max early output,min late} $direction,$side]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [format %.4f [expr {$value + $sign * [set $offset]}]]
    set line [string map {" -add_delay" ""} "$command $value $head $tail"]
  }
  if {[regexp {^(set_\S+.*) \[get_ports \{(.+)\}\]$} $line -> head port]} {
    if {![dict exists $groups $head]} {
      lappend order $head
    }
    dict lappend groups $head $port
  } else {
    lappend order $line
  }
}

set out [open $written w]
puts $out "# riu_top, $mode mode, $corner corner: standalone constraints of the routed layout"
puts $out "# Written by scripts/top_sdc.tcl from [file tail $::env(RIU_SDC_SOURCE)]. Port delays count from the clock edge"
puts $out "# at the core_clk port. They include the clock arrival at $reference_name,"
puts $out [format "# early %.2f ps (input -min, output -max) and late %.2f ps (input -max, output -min)." $early $late]
puts $out [format "# The mean arrival over the registers is %.2f ps." $mean]
puts $out ""
foreach entry $order {
  if {![dict exists $groups $entry]} {
    puts $out $entry
    continue
  }
  set ports [lsort -dictionary [dict get $groups $entry]]
  if {[llength $ports] == 1} {
    puts $out "$entry \[get_ports \{[lindex $ports 0]\}\]"
    continue
  }
  puts $out "$entry \[get_ports \{"
  for {set first 0} {$first < [llength $ports]} {incr first 8} {
    puts $out "  [join [lrange $ports $first $first+7] { }]"
  }
  puts $out "\}\]"
}
close $out
