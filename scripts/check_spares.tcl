# Spare-cell groups of a placed level and their reach over its own standard cells

foreach lef $::env(RIU_SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(RIU_SPARE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit $::env(RIU_SPARE_LIMIT)

# own cells and spares
set logic_roles {inv_a inv_b buf nand2 nor2 and2 or2 xor2 xnor2 ao22 aoi22 oai22 ao21 dff}
set tie_roles {tielo tiehi}
set roles [concat $logic_roles $tie_roles]
set problems {}
set drop ""
if {[info exists ::env(RIU_SPARE_DROP_GROUP)]} {
  set drop $::env(RIU_SPARE_DROP_GROUP)
}
set dropped 0
set spares [dict create]
set own_cells {}
set own_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set spare [string match spare_* $name]
  if {!$spare && ([$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {!$spare} {
    lappend own_cells $name $x $y
    set own_area [expr {$own_area + $area}]
    continue
  }
  if {![regexp {^spare_g([0-9]{2,})_([a-z0-9_]+)$} $name -> digits role] || $role ni $roles} {
    lappend problems "spare name does not parse: $name"
    continue
  }

  # g03 and g003 are one group
  set group [format g%02d [scan $digits %d]]
  if {$group eq $drop} {
    odb::dbInst_destroy $inst
    incr dropped
  } elseif {[dict exists $spares $group $role]} {
    lappend problems "group $group has role $role twice ($name)"
  } else {
    dict set spares $group $role [list [$master getName] $x $y $area]
  }
}
if {$drop ne ""} {
  if {$dropped == 0} {
    error "no spare group $drop to drop"
  }
  puts "dropped the $dropped cells of spare group $drop"
}
set own_count [expr {[llength $own_cells] / 3}]

# groups
# The largest Manhattan distance from a point to a set of points comes from the extremes of x+y and x-y
# over the set, so each complete group is kept as those four numbers.
set reach {}
set group_lines {}
set role_masters [dict create]
set logic_count 0
set logic_area 0.0
set tie_count 0
set tie_area 0.0
foreach group [lsort -dictionary [dict keys $spares]] {
  set members [dict get $spares $group]
  set sum_x 0.0
  set sum_y 0.0
  set group_logic 0
  set sums {}
  set differences {}
  dict for {role cell} $members {
    lassign $cell master x y area
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![dict exists $role_masters $role] || $master ni [dict get $role_masters $role]} {
      dict lappend role_masters $role $master
    }
    if {$role ni $logic_roles} {
      incr tie_count
      set tie_area [expr {$tie_area + $area}]
      continue
    }
    incr group_logic
    set logic_area [expr {$logic_area + $area}]
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  incr logic_count $group_logic
  set missing {}
  foreach role $logic_roles {
    if {![dict exists $members $role]} {
      lappend missing $role
    }
  }
  if {[llength $missing] == 0} {
    lappend reach $group [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]
    set state complete
  } else {
    set state "missing [join $missing {, }]"
  }
  set count [dict size $members]
  lappend group_lines [format "%-8s %8.2f %8.2f %5d %5d  %s" $group \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_logic [expr {$count - $group_logic}] $state]
}

# nearest complete group per cell
set edges {}
for {set edge 10} {$edge < $limit} {incr edge 10} {
  lappend edges $edge
}
lappend edges $limit
set histogram [lrepeat [expr {[llength $edges] + 1}] 0]
set worst 0.0
set worst_cell none
set worst_group none
if {[llength $reach] == 0} {
  lappend problems "no complete group"
} else {
  foreach {name x y} $own_cells {
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest 1e9
    foreach {group sum_min sum_max difference_min difference_max} $reach {
      set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    set band 0
    while {$band < [llength $edges] && $nearest > [lindex $edges $band]} {
      incr band
    }
    lset histogram $band [expr {[lindex $histogram $band] + 1}]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
      set worst_group $nearest_group
    }
  }
  if {$worst > $limit} {
    lappend problems [format "cell %s is %.2f um from its nearest complete group %s, over the %s um limit" \
      $worst_cell $worst $worst_group $limit]
  }
}

# report
if {[catch {open $::env(RIU_SPARE_REPORT) w} report]} {
  error "cannot write the spare report: $report"
}
set lines {}
lappend lines "spare cells of [$block getName] in $::env(RIU_SPARE_DEF)"
lappend lines ""
lappend lines [format "%-28s %d (%d complete)" groups [dict size $spares] [expr {[llength $reach] / 5}]]
lappend lines [format "%-28s %d" "spare logic cells" $logic_count]
lappend lines [format "%-28s %d" "tie cells" $tie_count]
lappend lines [format "%-28s %.2f um2 (logic %.2f, ties %.2f)" "spare area" \
  [expr {$logic_area + $tie_area}] $logic_area $tie_area]
lappend lines [format "%-28s %d" "own standard cells" $own_count]
lappend lines [format "%-28s %.2f um2" "own standard-cell area" $own_area]
lappend lines [format "%-28s %.2f %%" "spare logic / own cells" [expr {$own_count ? 100.0 * $logic_count / $own_count : 0.0}]]
if {[llength $group_lines]} {
  lappend lines ""
  lappend lines [format "%-8s %8s %8s %5s %5s  %s" group "x um" "y um" logic ties state]
  lappend lines {*}$group_lines
  lappend lines ""
  lappend lines "masters by role"
  foreach role $roles {
    if {[dict exists $role_masters $role]} {
      lappend lines [format "  %-8s %s" $role [join [dict get $role_masters $role] " "]]
    }
  }
}
if {[llength $reach]} {
  lappend lines ""
  lappend lines "distance from each own cell to its nearest complete group"
  set lower 0
  foreach edge $edges count [lrange $histogram 0 end-1] {
    lappend lines [format "  %5s to %5s um %8d" $lower $edge $count]
    set lower $edge
  }
  lappend lines [format "  over %8s um %8d" $limit [lindex $histogram end]]
  lappend lines [format "largest %.2f um (limit %s um), cell %s, group %s" $worst $limit $worst_cell $worst_group]
}
lappend lines ""
foreach problem $problems {
  lappend lines "FAIL: $problem"
}
if {[llength $problems] == 0} {
  lappend lines PASS
}
puts [join $lines \n]

puts $report [join $lines \n]
close $report

if {[llength $problems]} {
  error "spare check failed: [join $problems {; }]"
}
