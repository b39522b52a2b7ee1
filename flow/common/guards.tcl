# Checks that stop the flow, for the hooks of both levels

# Read the SDC again with object queries that fail when they find nothing
# (queries given -quiet excepted), so a constraint that matches nothing
# stops the flow instead of being dropped with a warning.
proc riu_read_sdc_strict {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::riu_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::riu_loose_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::riu_loose_$query ::$query
  }
  if {$failed} {
    error "riu_read_sdc_strict: $message"
  }
  puts "SDC check: every object query in [file tail $sdc] matches"
}

# A spare flop's clock is tied until a fix clocks it, so its clock pin alone is
# passed over among the unclocked registers. Gives the other findings and the
# number passed over.
proc riu_pass_spare_clocks {lines} {
  set findings {}
  set spares 0
  set header {}
  set items {}
  foreach line [concat $lines [list {}]] {
    if {[regexp {^\s} $line]} {
      lappend items $line
      continue
    }
    if {$header ne ""} {
      if {[string match "*unclocked register/latch pin*" $header]} {
        set kept [lsearch -all -inline -not -regexp $items {^\s+spare_g[0-9]+_dff/CLK$}]
        incr spares [expr {[llength $items] - [llength $kept]}]
      } else {
        set kept $items
      }
      if {[llength $kept] || ![llength $items]} {
        lappend findings $header {*}$kept
      }
    }
    set header $line
    set items {}
  }
  return [list $findings $spares]
}

# Every endpoint constrained, every register clocked, no loop
# Messages that the timer logs on the way (library notes, tagged in square
# brackets) are not findings of the check and are passed over.
proc riu_check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^(\[|$)}]
  close $channel

  lassign [riu_pass_spare_clocks $lines] findings spares
  if {[llength $findings] > 0} {
    error "riu_check_constraints: constraints leave gaps, see $report\n[join [lrange $findings 0 9] \n]"
  }
  puts "Constraint check: no unconstrained endpoint, unclocked register or loop ($spares spare flops with a tied clock)"
}

# Macros placed inside the core, apart from each other, not rotated
proc riu_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "riu_check_macros: $name is not placed"
    }
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
      error "riu_check_macros: $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "riu_check_macros: $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "riu_check_macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "Macro check: [llength $boxes] macros inside the core and apart"
}

# Every supply pin on a net, and every supply net's grid connected
proc riu_check_supplies {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        error "riu_check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "Supply check: every supply pin joined and every grid connected"
}

# No gcell edge over capacity before detailed routing
# The router writes its congestion report only when some edge is over, so each report is removed first and
# then written afresh. Incremental updates after repair leave more overflow than a full route does, so the nets
# are routed again from scratch once before the flow is stopped.
proc riu_overflow {report} {
  if {![file exists $report]} {
    return {0 0}
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set worst 0
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} $text] {
    set worst [expr {max($worst, $amount)}]
  }
  set edges [regexp -all {violation type} $text]
  if {$edges == 0 || $worst == 0} {
    error "riu_overflow: $report names no edge and amount"
  }
  return [list $edges $worst]
}

# The router keeps the congestion markers of earlier routes in the database and writes them into a later
# route's report when that route finds none of its own, so they are cleared before each route.
proc riu_clear_route_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

proc riu_require_no_overflow {report final_report {allowed 0}} {
  file delete -force $report $final_report
  riu_clear_route_markers
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  lassign [riu_overflow $report] edges worst
  if {$edges > $allowed || $worst > 1} {
    puts "global route: $edges gcell edges over capacity after repair, routing again"
    riu_clear_route_markers
    global_route -congestion_iterations 50 -congestion_report_file $final_report
    lassign [riu_overflow $final_report] edges worst
  }
  puts "global route: $edges gcell edges over capacity, by $worst tracks at most"
  if {$edges > $allowed || ($edges > 0 && $worst > 1)} {
    error "global route: overflow left, see $final_report"
  }
}

# No gcell edge over capacity after an incremental route of a repair on the routed layout
proc riu_end_incremental_route {report stage} {
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
  lassign [riu_overflow $report] edges worst
  puts "global route after $stage: $edges gcell edges over capacity"
  if {$edges > 0} {
    error "global route after $stage: $edges gcell edges over capacity, by $worst tracks at most, see $report"
  }
}
