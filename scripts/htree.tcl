# Clock H-tree of riu_top on M6 and M7, with one tap at each slice's clock pin

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# masters and spacing
# M6 and M7 have about 60% of M4's and M5's resistance per um at the least width (the platform's layer RC),
# and the doubled spacing lowers their coupling, so a BUFx16f drives 160 um of trunk with about 40 ps.
set trunk_cell BUFx16f_ASAP7_75t_R
set arm_cell BUFx12f_ASAP7_75t_R
set tap_cell BUFx6f_ASAP7_75t_R
set spine_cell BUFx16f_ASAP7_75t_R
set repeater_distance 160.0

proc centre_of {box} {
  upvar units units
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# the row under a point, or "" where there is none
proc row_under {x y} {
  upvar block block units units
  set x_dbu [expr {round($x * $units)}]
  set y_dbu [expr {round($y * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_dbu && $x_dbu < [$box xMax] && [$box yMin] <= $y_dbu && $y_dbu < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# A buffer of the tree, on the row under (x, y) and held there, driven from input_net; returns its output net.
proc htree_buffer {name master x y input_net} {
  upvar block block units units
  set master [[ord::get_db] findMaster $master]
  set row [row_under $x $y]
  if {$row eq ""} {
    error "htree: no row under $name at ($x, $y)"
  }
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set left [expr {$origin + round(($x * $units - [$master getWidth] / 2.0 - $origin) / $site) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# clock port and slice clock pins
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
lassign [centre_of [$port getBBox]] root_x root_y
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "riu_slice"} {
    set pin [$inst findITerm core_clk]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    lappend taps [list [$inst getName] $pin $pin_x $pin_y [$inst getOrient]]
  }
}
if {[llength $taps] != 4} {
  error "htree: [llength $taps] slices found, 4 expected"
}

# H geometry: the bar runs along the middle of the spine channel, its legs stand under the clock pins
set pin_xs [lsort -real [lmap tap $taps {lindex $tap 2}]]
set pin_ys [lmap tap $taps {lindex $tap 3}]
set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set west_x [lindex $pin_xs 0]
set east_x [lindex $pin_xs end]
set centre_x [expr {($west_x + $east_x) / 2.0}]
if {abs([lindex $pin_xs 1] - $west_x) > 0.01 || abs([lindex $pin_xs 2] - $east_x) > 0.01} {
  error "htree: slice clock pins do not stand in two columns"
}

# Every sink but the slices moves to the spine's own branches: the clock gates on one, the other registers
# on the other. The tree builder completes both.
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "riu_slice"} {
    $iterm disconnect
  } elseif {[string match ICG* $master]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat $gates $registers] {
  $iterm disconnect
}

set row_height [expr {[[[lindex [$block getRows] 0] getBBox] getDY] / double($units)}]
set first_row_y [expr {[[$block getCoreArea] yMin] / double($units) + $row_height / 2}]

# trunk north through the leg
set net [htree_buffer htree_root $trunk_cell $root_x $first_row_y $clock_net]
set north [expr {$channel_y - $first_row_y}]
set steps [expr {int(ceil($north / $repeater_distance))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [htree_buffer htree_north$step $trunk_cell $root_x [expr {$first_row_y + $north * $step / $steps}] $net]
}

# The spine's branches leave the trunk where it turns west, at the top of the leg beside most of their sinks.
set spine_net [htree_buffer htree_spine $spine_cell [expr {$root_x + 4.0}] $channel_y $net]
set gate_net [htree_buffer htree_gates $spine_cell [expr {$root_x + 4.0}] [expr {$channel_y - 2 * $row_height}] $net]
foreach iterm $registers {
  $iterm connect $spine_net
}
foreach iterm $gates {
  $iterm connect $gate_net
}

# trunk west along the channel
set west [expr {$root_x - $centre_x}]
set steps [expr {int(ceil($west / $repeater_distance))}]
for {set step 0} {$step < $steps} {incr step} {
  set net [htree_buffer htree_west$step $trunk_cell [expr {$root_x - $west * $step / $steps}] $channel_y $net]
}

# the bar and its two arms
set bar_net [htree_buffer htree_centre $trunk_cell $centre_x $channel_y $net]
set arm_net(west) [htree_buffer htree_arm_west $arm_cell $west_x $channel_y $bar_net]
set arm_net(east) [htree_buffer htree_arm_east $arm_cell $east_x $channel_y $bar_net]

# Each tap sits in the first row that the slice's halo leaves free, the same distance from every pin.
foreach tap $taps {
  lassign $tap name pin pin_x pin_y orientation
  set side [expr {abs($pin_x - $west_x) < 0.01 ? "west" : "east"}]
  set inward [expr {$orientation eq "R0" ? -1.0 : 1.0}]
  set tap_y [expr {$pin_y + $inward * $row_height / 2}]
  while {[row_under $pin_x $tap_y] eq ""} {
    set tap_y [expr {$tap_y + $inward * $row_height}]
    if {abs($tap_y - $pin_y) > abs($channel_y - $pin_y)} {
      error "htree: no free row between $name and the middle of the channel"
    }
  }
  set tap_net [htree_buffer htree_tap_$name $tap_cell $pin_x $tap_y $arm_net($side)]
  $pin connect $tap_net
}

# Double spacing on M6 and M7 for every net of the H. The width stays the least, because these layers take only
# the widths of their width table (0.032 um, then 0.16 um), and the router tapers any other to the least.
create_ndr -name htree -spacing {M6:M7 *2}
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]] && $net ne $spine_net && $net ne $gate_net} {
    assign_ndr -ndr htree -net [$net getName]
  }
}

# The tree builder completes the spine's branches and the nets behind the clock gates, and leaves the H alone.
set spine_nets [list [$spine_net getName] [$gate_net getName]]
foreach iterm $gates {
  lappend spine_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $spine_nets]
puts [format "htree: root (%.1f, %.1f), bar at y %.1f from x %.1f to %.1f, %d spine registers, %d clock gates" \
  $root_x $root_y $channel_y $west_x $east_x [llength $registers] [llength $gates]]
