# Stitch the scan flops into chains by their places after a first placement

set block [ord::get_db_block]
set max_chain_length 300

# Chain ends are the RTL's scan_in and scan_out ports, from RIU_SCAN_FIRST_CHAIN on. At the top the chains
# below it pass straight through to the slices and are left alone.
set first_chain 0
if {[info exists ::env(RIU_SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(RIU_SCAN_FIRST_CHAIN)
}
if {$first_chain > 0 && [$block findBTerm "scan_in\[[expr {$first_chain - 1}]\]"] == "NULL"} {
  error "scan_stitch: no scan_in\[[expr {$first_chain - 1}]\] below the first chain $first_chain"
}
set chains 0
while {[$block findBTerm "scan_in\[[expr {$first_chain + $chains}]\]"] != "NULL"} {
  incr chains
}
set last_chain [expr {$first_chain + $chains - 1}]
if {$chains == 0 || [$block findBTerm "scan_out\[$last_chain\]"] == "NULL"
    || [$block findBTerm "scan_out\[[expr {$last_chain + 1}]\]"] != "NULL"} {
  error "scan_stitch: scan_in and scan_out ports do not match"
}

# scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count > $chains * $max_chain_length} {
  error "scan_stitch: $count flops do not fit $chains chains of $max_chain_length"
}

# An unloaded net left behind is removed with the cells that drove only it,
# such as the buffers and tie cell that held a scan output low.
proc remove_unloaded {block net} {
  if {[$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $block $input
  }
}

# Each chain takes a strip of the core, west to east, and runs north along
# the strip's west half and back south along its east half, so that both
# ends lie near the port edge.
set flops [lsort -integer -index 1 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $north $south]

  set port [expr {$first_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[llength $lengths]_[$inst getId]"]
      $output connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old != "NULL"} {
    remove_unloaded $block $old
  }
  lappend lengths [llength $order]
}
puts "scan_stitch: $count flops in $chains chains (ports $first_chain to $last_chain) of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
