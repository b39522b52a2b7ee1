# Horizontal track use across the spine channel, per gcell column and layer, from the global route

# The channel is the gap between the two rows of slices, west of the leg. For every gcell column the
# router's capacity and usage are summed over the gcell rows inside that gap.
proc riu_top_channel_tracks {stage file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  set leg_x 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "riu_slice"} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < [[$block getDieArea] yMax] / 2} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    set leg_x [expr {max($leg_x, [$box xMax])}]
  }
  if {$south_top == 0 || $north_bottom <= $south_top} {
    error "channel tracks: no gap found between the rows of slices"
  }

  set rows {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set middle [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    if {$middle > $south_top && $middle < $north_bottom} {
      lappend rows $j
    }
  }
  set units [$block getDbUnitsPerMicron]
  set out [open $file a]
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1 && [lindex $xs [expr {$i + 1}]] <= $leg_x} {incr i} {
      set capacity 0
      set usage 0
      foreach j $rows {
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
      }
      puts $out [format "%s\t%s\t%d\t%.3f\t%g\t%g" $stage $name $i [expr {[lindex $xs $i] / double($units)}] \
        $capacity $usage]
    }
  }
  close $out
}
