# Every row filled
# The rows are cut around the SRAMs, so each row is held to its own length.
set block [ord::get_db_block]
set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend filled [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edge [$box xMin]
  set spans {}
  if {[dict exists $filled [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $filled [$box yMin]]]
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $edge} {
      incr gaps
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {$edge < [$box xMax]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "post_fillcell: $gaps gaps left in the rows"
}
puts "Fill check: every row of [llength [$block getRows]] is filled"

write_def $::env(RESULTS_DIR)/5_3_fillcell.def
