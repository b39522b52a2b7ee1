# Spare cell groups for both levels

# Group mix: role, master, the level its inputs are tied to
# The flop is the plain flop that the scan swap starts from. It is left off the
# chains. Its clock is tied, so that a metal fix can clock it from a nearby leaf
# net of the tree, unless ::riu_spare_clock names a clock net: a level whose
# groups go in before its tree is built hangs the flops on that net, and the
# tree builder then reaches them like any register.
set ::riu_spare_mix {
  inv_a INVx2 low
  inv_b INVx2 low
  buf BUFx2 low
  nand2 NAND2x1 high
  nor2 NOR2x1 low
  and2 AND2x2 high
  or2 OR2x2 low
  xor2 XOR2x1 low
  xnor2 XNOR2x1 low
  ao22 AO22x1 low
  aoi22 AOI22x1 low
  oai22 OAI22x1 low
  ao21 AO21x1 low
  dff DFFHQNx1 low
}
set ::riu_spare_flavour ASAP7_75t_R
set ::riu_spare_pattern {spare_g*}
if {![info exists ::riu_spare_clock]} {
  set ::riu_spare_clock {}
}

proc riu_spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_$::riu_spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_$::riu_spare_flavour"
  }
  return $master
}

# The level's own standard cells: no macro, block, physical-only cell or spare
proc riu_spare_own_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
        || [string match $::riu_spare_pattern [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Group sites: the centre of each square of a grid that holds cells, pulled
# into the box of the cells it holds, so that
# no cell is farther than one pitch from its square's group; then one group
# more at the centroid of each register pattern given, where a fix is likeliest.
proc riu_spare_sites {basis pitch patterns} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells [riu_spare_own_cells]

  # Global placement leaves some cells over the blocks, where no row runs and
  # legalization will move them off, so a grid over cells counts only those
  # that stand on a row.
  if {$basis eq "cells"} {
    set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
    set row_y0 [[$block getCoreArea] yMin]
    set spans [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend spans [expr {([$box yMin] - $row_y0) / $row_height}] [list [$box xMin] [$box xMax]]
    }
  }
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$basis eq "cells"} {
      set on_row 0
      set index [expr {($y - $row_y0) / $row_height}]
      foreach span [expr {[dict exists $spans $index] ? [dict get $spans $index] : {}}] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
      if {!$on_row} {
        continue
      }
    }
    lappend boxes [list $x $y $x $y]
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }

  # Before the tree and the repairs, the column of logic is as wide as the
  # placed cells and as tall as its rows, and each square of it gets a group.
  if {$basis eq "column"} {
    set column_y0 1e12
    set column_y1 -1e12
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        set column_y0 [expr {min($column_y0, [$box yMin])}]
        set column_y1 [expr {max($column_y1, [$box yMax])}]
      }
    }
    set y0 $column_y0
    set y1 $column_y1
    set boxes [list [list $x0 $y0 $x1 $y1]]
  }
  set step [expr {double($pitch) * $units}]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $step)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $step)))}]
  set width [expr {($x1 - $x0) / double($columns)}]
  set height [expr {($y1 - $y0) / double($rows)}]
  puts [format "spares: %s from (%.1f, %.1f) to (%.1f, %.1f) um, a grid of %d by %d" $basis \
    [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}] $columns $rows]

  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set sx0 [expr {$x0 + $column * $width}]
      set sy0 [expr {$y0 + $row * $height}]
      set sx1 [expr {$sx0 + $width}]
      set sy1 [expr {$sy0 + $height}]
      set found 0
      set hx0 1e12
      set hy0 1e12
      set hx1 -1e12
      set hy1 -1e12
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($bx0, $sx0)}]
        set cy0 [expr {max($by0, $sy0)}]
        set cx1 [expr {min($bx1, $sx1)}]
        set cy1 [expr {min($by1, $sy1)}]
        if {$cx0 > $cx1 || $cy0 > $cy1 || ($cx1 == $sx0 && $column > 0) || ($cy1 == $sy0 && $row > 0)} {
          continue
        }
        set found 1
        set hx0 [expr {min($hx0, $cx0)}]
        set hy0 [expr {min($hy0, $cy0)}]
        set hx1 [expr {max($hx1, $cx1)}]
        set hy1 [expr {max($hy1, $cy1)}]
      }
      if {!$found} {
        continue
      }
      set x [expr {min(max(($sx0 + $sx1) / 2.0, $hx0), $hx1)}]
      set y [expr {min(max(($sy0 + $sy1) / 2.0, $hy0), $hy1)}]
      lappend sites [list "grid $column,$row" [expr {$x / $units}] [expr {$y / $units}]]
    }
  }

  foreach pattern $patterns {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst $cells {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "spares: no register matches $pattern"
    }
    lappend sites [list $pattern [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
  }
  return $sites
}

# One group at (x, y) um: its cells side by side in two rows, placed for the
# legalizer to finish, every input on the group's own tie cells
proc riu_spare_group {index x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set prefix [format spare_g%02d $index]
  set roles [concat $::riu_spare_mix {tielo TIELOx1 none tiehi TIEHIx1 none}]

  set total 0
  foreach {role cell level} $roles {
    set total [expr {$total + [[riu_spare_master $cell] getWidth]}]
  }
  set row_height [[riu_spare_master INVx2] getHeight]
  set left [expr {round($x * $units - $total / 4.0)}]
  set cursor $left
  set bottom [expr {round($y * $units) - $row_height}]
  set used 0

  set ties [dict create]
  foreach {role cell level} $roles {
    set master [riu_spare_master $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    if {$used > 0 && $used + [$master getWidth] > $total / 2.0 && $bottom < round($y * $units)} {
      set cursor $left
      set bottom [expr {$bottom + $row_height}]
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    set used [expr {$used + [$master getWidth]}]
    if {$role eq "tielo" || $role eq "tiehi"} {
      set net [odb::dbNet_create $block ${prefix}_[expr {$role eq "tielo" ? "low" : "high"}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties [expr {$role eq "tielo" ? "low" : "high"}] $net
    }
  }

  foreach {role cell level} $::riu_spare_mix {
    set inst [$block findInst ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {$clock_pin && $::riu_spare_clock ne ""} {
        set clock_net [$block findNet $::riu_spare_clock]
        if {$clock_net eq "NULL"} {
          error "spares: no clock net $::riu_spare_clock"
        }
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] || $clock_pin} {
        $iterm connect [dict get $ties $level]
      }
    }
  }

  # The flop stays free of dont_touch, which would stop the tree builder.
  foreach {role cell level} $roles {
    if {$role ne "dff"} {
      [$block findInst ${prefix}_$role] setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return $prefix
}

# Groups at the given sites, with a line for each in the record
proc riu_spare_insert {sites record} {
  set channel [open $record w]
  puts $channel "group\tsite\tx_um\ty_um"
  set index 0
  foreach site $sites {
    lassign $site label x y
    set prefix [riu_spare_group [incr index] $x $y]
    puts $channel [format "%s\t%s\t%.2f\t%.2f" $prefix $label $x $y]
  }
  close $channel
  global_connect
  puts "spares: $index groups of [expr {[llength $::riu_spare_mix] / 3}] cells and two ties"
}
