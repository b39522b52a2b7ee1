source $::env(RIU_COMMON)/guards.tcl
riu_check_supplies -floorplanning

# Supply bumps: a 50 um lattice per rail on the M9 straps, with pads of 16 um, written for sign-off's power sources
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set pad 16.0

file mkdir $::env(RIU_TOP_REPORTS)
set sources [open $::env(RIU_TOP_REPORTS)/power_sources.toml w]

foreach {net_name first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }

  # Each bump whose lattice point lies on a strap feeds it along the length of its pad, given as points 2 um
  # apart on the strap's centre line. One point a bump would crowd each bump's current into a single square of
  # the strap.
  set points {}
  set bumps 0
  for {set x $first} {$x * $units < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y * $units < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      set x_dbu [expr {round($x * $units)}]
      set y_dbu [expr {round($y * $units)}]
      foreach strap $straps {
        lassign $strap x_min x_max y_min y_max
        if {$x_min <= $x_dbu && $x_dbu <= $x_max && $y_min <= $y_dbu && $y_dbu <= $y_max} {
          incr bumps
          for {set along [expr {-$pad / 2}]} {$along <= $pad / 2} {set along [expr {$along + 2.0}]} {
            set point_y [expr {$y + $along}]
            if {$point_y * $units >= $y_min && $point_y * $units <= $y_max} {
              lappend points [format {["M9", %.3f, %.3f]} [expr {($x_min + $x_max) / 2.0 / $units}] $point_y]
            }
          }
          break
        }
      }
    }
  }
  puts "supply bumps: $bumps on $net_name, fed at [llength $points] points"
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
