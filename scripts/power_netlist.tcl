# Cells, pins and connections of a signed-off slice layout, for scripts/power_table.py
# openroad -exit scripts/power_netlist.tcl, with RIU_POWER_LIBS, RIU_POWER_ODB and RIU_POWER_OUT set

suppress_message STA 1212
foreach liberty $::env(RIU_POWER_LIBS) {
  read_liberty $liberty
}
read_db $::env(RIU_POWER_ODB)
set block [ord::get_db_block]
set table [open $::env(RIU_POWER_OUT) w]

# Liberty view of every master in use
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach master [lsort [dict keys $masters]] {
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] == 0} {
    puts $table [join [list master $master 0 0 0 0] \t]
    continue
  }
  set cell [lindex $cell 0]
  puts $table [join [list master $master 1 [get_property $cell is_buffer] [get_property $cell is_inverter] \
    [get_property $cell is_memory]] \t]
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    puts $table [join [list libpin $master [get_property $port name] $direction \
      [get_property $port is_clock] [get_property $port is_register_clock] [$port function]] \t]
  }
}

# Instances and their signal connections
# Names lose their escapes, as in sign-off's instance table.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  puts $table [join [list inst $name [[$inst getMaster] getName]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $table [join [list conn $name [[$iterm getMTerm] getName] [string map {\\ {}} [$net getName]]] \t]
  }
}

# Ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  puts $table [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [string map {\\ {}} [$net getName]]] \t]
}

puts $table end
close $table
puts "power_netlist: [llength [$block getInsts]] instances"
