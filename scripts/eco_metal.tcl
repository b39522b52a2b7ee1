# Metal-only change on a routed level: spares are reconnected, no cell is added, moved or resized
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_metal_in.odb 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(RIU_ECO_REACH) * $units}]
set record [open $::env(RIU_ECO_RECORD) w]

proc eco_note {line} {
  puts "eco-metal: $line"
  puts $::record $line
}

proc eco_refuse {message} {
  puts $::record "refused\t$message"
  close $::record
  error "eco-metal: refused, $message"
}

# Functions that a change may ask for, by the roles of a spare group
set functions {
  inv {inv_a inv_b} buf buf nand2 nand2 nor2 nor2 and2 and2 or2 or2 xor2 xor2 xnor2 xnor2
  ao22 ao22 aoi22 aoi22 oai22 oai22 ao21 ao21 dff dff
}

# places and masters before
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# change file
set channel [open $::env(RIU_ECO_CHANGE)]
set lines {}
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} {
    lappend lines $line
  }
}
close $channel

# Nets named by the change: existing ones must be found, new ones must not exist yet
set new_nets {}
set existing {}
foreach line $lines {
  switch -- [lindex $line 0] {
    net {
      if {[$block findNet [lindex $line 1]] ne "NULL"} {
        eco_refuse "net [lindex $line 1] exists already"
      }
      lappend new_nets [lindex $line 1]
    }
    connect - loads {
      foreach name [lrange $line 1 end] {
        if {[string first / $name] >= 0 || [lsearch -exact $new_nets $name] >= 0} {
          continue
        }
        if {[$block findNet $name] eq "NULL"} {
          eco_refuse "net $name does not exist"
        }
        lappend existing $name
      }
    }
    spare {}
    default {
      eco_refuse "line not understood: $line"
    }
  }
}

# The spares are taken nearest to the pins of the existing nets that the change names.
set x 0.0
set y 0.0
set count 0
foreach name [lsort -unique $existing] {
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
}
if {$count == 0} {
  eco_refuse "the change names no existing net with a pin"
}
set centre_x [expr {$x / $count}]
set centre_y [expr {$y / $count}]
eco_note [format "centre\t%.2f %.2f um\tof %d pins" [expr {$centre_x / $units}] [expr {$centre_y / $units}] $count]

# A spare is free while every input is on its group's tie nets and its output is open.
proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || ![regexp {^spare_g[0-9]+_(low|high)$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set chosen {}
set taken {}
foreach line $lines {
  if {[lindex $line 0] ne "spare"} {
    continue
  }
  lassign $line keyword handle function
  if {![dict exists $functions $function]} {
    eco_refuse "no spare group holds the function $function"
  }
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_(.+)$} [$inst getName] -> role] || [lsearch -exact [dict get $functions $function] $role] < 0
        || [lsearch -exact $taken [$inst getName]] >= 0 || ![eco_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    eco_refuse [format "no free spare of the function %s within %.0f um" $function $::env(RIU_ECO_REACH)]
  }
  dict set chosen $handle $best
  lappend taken [$best getName]
  eco_note [format "spare\t%s\t%s\t%s\t%.2f um away" $handle [$best getName] [[$best getMaster] getName] [expr {$best_distance / $units}]]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_pin {name} {
  lassign [split $name /] handle pin
  if {![dict exists $::chosen $handle]} {
    eco_refuse "no spare is called $handle"
  }
  set iterm [[dict get $::chosen $handle] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_refuse "$name has no such pin"
  }
  return $iterm
}

# Edit with dont_touch cleared on what the change touches, and set again after
set touched {}
set nets [lsort -unique $existing]
dict for {handle inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
set kept {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  dict set kept $name [$net isDoNotTouch]
  $net setDoNotTouch 0
}

foreach line $lines {
  switch -- [lindex $line 0] {
    connect {
      lassign $line keyword pin net_name
      set iterm [eco_pin $pin]
      set net [eco_net $net_name]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net_name
      eco_note "connect\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$net_name"
    }
    loads {
      lassign $line keyword from_name to_name
      set from [$block findNet $from_name]
      set to [eco_net $to_name]
      set moved 0
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_g* [[$iterm getInst] getName]]} {
          $iterm disconnect
          $iterm connect $to
          incr moved
        }
      }
      foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
        incr moved
      }
      lappend touched $from_name $to_name
      eco_note "loads\t$moved from $from_name\tto $to_name"
    }
  }
}

dict for {handle inst} $chosen {
  $inst setDoNotTouch 1
}
dict for {net_name flag} $kept {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    $net setDoNotTouch $flag
  }
}

# Every cell where it was, of the same master
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]
      || [dict get $places [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places]} {
  error "eco-metal: $changed cells added, moved or resized"
}

# The touched nets lose their wires, and the router alone connects them again.
set touched [lsort -unique $touched]
set channel [open $::env(RIU_ECO_NETS) w]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
eco_note "nets\t[llength $touched]\t[join $touched { }]"
eco_note "summary\t[dict size $chosen] spares used\t0 cells added, moved or resized"
close $record
write_def $::env(RESULTS_DIR)/5_5_eco_metal_patched.def
