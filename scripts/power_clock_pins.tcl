# Power of every instance with only the clock network toggling, for scripts/power_table.py
# openroad -exit scripts/power_clock_pins.tcl, with the RIU_POWER_* variables set

# Sign-off's power setup
suppress_message STA 1212
foreach liberty $::env(RIU_POWER_LIBS) {
  read_liberty $liberty
}
read_db $::env(RIU_POWER_ODB)
set spef $::env(RIU_POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(RIU_POWER_PORTS)
# The activity file keeps its values in sign-off's namespace.
namespace eval ::so {}
source $::env(RIU_POWER_ACTIVITY)

# Clock nets traced by the table script
set clock_nets {}
set file [open $::env(RIU_POWER_CLOCK_NETS)]
foreach line [split [read $file] \n] {
  if {$line ne ""} { dict set clock_nets $line 1 }
}
close $file
puts "power_clock_pins: [dict size $clock_nets] clock nets"

# Every other pin and input port is held at 0, so a flop's internal power is its clock pin's alone.
set held 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $clock_nets [string map {\\ {}} [get_full_name $net]]]} continue
    sta::set_power_pin_activity $pin 0 0
    incr held
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  if {[get_full_name $port] eq $::env(RIU_POWER_CLOCK_PORT)} continue
  sta::set_power_input_port_activity $port 0 0
  incr held
}
puts "power_clock_pins: $held pins and ports held at 0"

set table [open $::env(RIU_POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
