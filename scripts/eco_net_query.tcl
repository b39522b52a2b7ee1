# Candidate nets for the metal-only stage's test change: register outputs with two logic loads and no scan
# load, beside a spare group, by setup slack on the level's extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
read_spef $::env(RIU_QUERY_SPEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pattern $::env(RIU_QUERY_PATTERN)
set limit [expr {$::env(RIU_QUERY_DISTANCE) * $units}]

# complete groups by their first inverter
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_inv_a$} [$inst getName] -> group]} {
    lappend groups $group [$inst getLocation]
  }
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || ![string match $pattern $name] || [string match spare_g* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    set logic 1
    foreach load $loads {
      if {[[[$load getInst] getMaster] isSequential]} {
        set logic 0
      }
    }
    if {!$logic} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest 1e12
    set near {}
    foreach {group place} $groups {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set near $group
      }
    }
    if {$nearest > $limit} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend rows [list [$net getName] $name $setup $hold $near [expr {$nearest / double($units)}]]
  }
}

# most setup slack first
set channel [open $::env(RIU_QUERY_OUT) w]
puts $channel "net\tregister\tsetup_ps\thold_ps\tgroup\tdistance_um"
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row net name setup hold group distance
  puts $channel [format "%s\t%s\t%.1f\t%.1f\t%s\t%.1f" $net $name $setup $hold $group $distance]
}
close $channel
puts "eco-net-query: [llength $rows] candidates in $::env(RIU_QUERY_OUT)"
