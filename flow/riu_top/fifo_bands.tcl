# Merge FIFO entries in bands down the leg, before global placement

# Left to the placer, a quarter of the entries stood in the spine channel and the rest were packed at its
# mouth, so all four flit buses and the entries' outputs ran along the channel, whose horizontal tracks were
# 94 to 99% used (runs/top_closure.rst). Each FIFO's entries are placed here in a band of their own across the
# leg, and held while the placer puts the rest around them. The buses reach their bands over the slices on M6
# and M7 without repeaters (bus_drivers.tcl), so the bands are stacked by bus length: the west slices, whose
# buses cross 140 um to reach the leg, nearest the mouth, and the east slices, 40 um from it, lower down.
set fifo_order {0 2 1 3}
set bits_per_row 2
set top_clearance 6.0
set band_gap 1.08

# The bands leave a strip along the leg's west edge to the repeaters of the paths that run the length of the
# leg, the scan chain ends between its south edge and the slices among them.
set corridor 8.0

source $::env(RIU_FLOORPLAN_DIR)/spine_areas.tcl
lassign $leg_box leg_x0 leg_y0 leg_x1 leg_y1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# entry registers by FIFO, bit and entry
set entries [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_flit_merge\.g_fifo\\?\[(\d+)\\?\]\.g_entry\\?\[(\d+)\\?\]\.stored\\?\[(\d+)\\?\]} [$inst getName] -> fifo entry bit]} {
    dict lappend entries $fifo [list $bit $entry $inst]
  }
}
if {[lsort -integer [dict keys $entries]] ne [lsort -integer $fifo_order]} {
  error "fifo bands: entry registers found for FIFOs [dict keys $entries], expected $fifo_order"
}

# Leg rows from the top down, each with its site, orientation and the leg's part of it
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($units)}]
  set x0 [expr {max([$box xMin] / double($units), $leg_x0) + $corridor}]
  set x1 [expr {min([$box xMax] / double($units), $leg_x1)}]
  if {$y >= $leg_y0 && $y + 0.27 <= $leg_y1 - $top_clearance && $x1 - $x0 > 0.8 * ($leg_x1 - $leg_x0)} {
    lappend rows [list $y $x0 $x1 [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

set row_index 0
foreach fifo $fifo_order {
  set registers [lsort -integer -index 0 [lsort -integer -index 1 [dict get $entries $fifo]]]
  set per_row [expr {$bits_per_row * [llength [lsearch -all -index 0 $registers 0]]}]
  set first_row $row_index
  for {set start 0} {$start < [llength $registers]} {incr start $per_row} {
    if {$row_index >= [llength $rows]} {
      error "fifo bands: the leg has no row left for FIFO $fifo"
    }
    lassign [lindex $rows $row_index] y x0 x1 origin site orient
    set group [lrange $registers $start [expr {$start + $per_row - 1}]]
    set step [expr {($x1 - $x0) / $per_row}]
    set slot 0
    foreach register $group {
      set inst [lindex $register 2]
      set x [expr {round(($x0 + ($slot + 0.25) * $step) * $units)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      $inst setOrient $orient
      $inst setLocation $x [expr {round($y * $units)}]
      $inst setPlacementStatus FIRM
      incr slot
    }
    incr row_index
  }
  puts [format "fifo bands: FIFO %d, %d entry registers in rows at y = %.2f to %.2f um" $fifo \
    [llength $registers] [lindex $rows [expr {$row_index - 1}] 0] [expr {[lindex $rows $first_row 0] + 0.27}]]
  incr row_index [expr {round($band_gap / 0.27)}]
}
