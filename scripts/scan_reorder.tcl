# Restitch the scan chains along the built clock tree, keeping each chain's ports and length

set block [ord::get_db_block]
set max_chain_length 300
set first_chain 0
if {[info exists ::env(RIU_SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(RIU_SCAN_FIRST_CHAIN)
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]

# Chain ends. The head is the net that feeds a chain's first scan input, behind any buffers that placement put
# after the scan_in port. The tail is the pin that takes a chain's last output towards its scan_out port, behind
# the buffers that serve the port alone.
set chains 0
set heads {}
set tails {}
while {[$block findBTerm "scan_in\[[expr {$first_chain + $chains}]\]"] != "NULL"} {
  set port [expr {$first_chain + $chains}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [output_net [[lindex $loads 0] getInst]]
    } elseif {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
      break
    } else {
      error "scan_reorder: scan_in\[$port\] does not lead to one scan input"
    }
  }
  lappend heads $net

  set tail [$block findBTerm "scan_out\[$port\]"]
  set net [$tail getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      error "scan_reorder: scan_out\[$port\] has no driver"
    }
    if {[string match SDFH* [[[$driver getInst] getMaster] getName]]
        || [llength [loads_of $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    if {![is_buffer [$driver getInst]]} {
      error "scan_reorder: scan_out\[$port\] is driven through [[$driver getInst] getName]"
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
  incr chains
}
if {$chains == 0 || $count > $chains * $max_chain_length} {
  error "scan_reorder: $count flops for $chains chains of $max_chain_length"
}

# Clock tree above the flops, through buffers, inverters and clock gates
set parent [dict create]
set leaves [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
  while {![dict exists $parent [$net getName]]} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      dict set parent [$net getName] ""
      break
    }
    set node [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set iterm [$node findITerm $pin]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "" || ![regexp {^(BUF|INV|ICG|CLKBUF)} [[$node getMaster] getName]]} {
      dict set parent [$net getName] ""
      break
    }
    dict set parent [$net getName] [$input getName]
    set net $input
  }
}
set children [dict create]
dict for {net up} $parent {
  dict lappend children $up $net
}

# Latest clock arrival below each net of the tree
set latest [dict create]
dict for {net insts} $leaves {
  set arrival [tcl::mathfunc::max {*}[lmap inst $insts {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]]
  while {$net ne ""} {
    if {[dict exists $latest $net] && [dict get $latest $net] >= $arrival} {
      break
    }
    dict set latest $net $arrival
    set net [dict get $parent $net]
  }
}

# Depth first from the root, the later-clocked branch first at every fork, so that a chain steps from a later
# clock to an earlier one wherever it leaves a branch, and its hold slack grows there. Flops of one leaf net are
# taken nearest first, from the westmost.
proc tree_order {net} {
  upvar children children latest latest leaves leaves
  set order {}
  if {[dict exists $leaves $net]} {
    set left [lmap inst [dict get $leaves $net] {concat $inst [$inst getLocation]}]
    set left [lsort -integer -index 1 $left]
    set here [lindex $left 0]
    set left [lrange $left 1 end]
    lappend order [lindex $here 0]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - [lindex $here 1]) + abs([lindex $flop 2] - [lindex $here 2])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set here [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $here 0]
    }
  }
  if {[dict exists $children $net]} {
    set branches [lmap child [dict get $children $net] {list $child [dict get $latest $child]}]
    foreach branch [lsort -real -decreasing -index 1 $branches] {
      set order [concat $order [tree_order [lindex $branch 0]]]
    }
  }
  return $order
}
set order {}
foreach root [dict get $children ""] {
  set order [concat $order [tree_order $root]]
}
if {[llength $order] != $count} {
  error "scan_reorder: [llength $order] of $count flops found below the clock"
}

# Take the chains apart. Buffers that drove only scan inputs are removed once the new chains stand.
set loose {}
foreach inst $flops {
  set si [$inst findITerm SI]
  if {[$si getNet] != "NULL"} {
    lappend loose [$si getNet]
    $si disconnect
  }
}
foreach tail $tails {
  lappend loose [$tail getNet]
  $tail disconnect
}

# new chains, in the order of the tree
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set net [lindex $heads $chain]
  foreach inst [lrange $order $first $last] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_link_reorder_[$inst getId]"]
      $output connect $net
    }
  }
  [lindex $tails $chain] connect $net
  lappend lengths [expr {$last - $first + 1}]
}

set removed 0
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer $driver]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input != "NULL"} {
    lappend loose $input
  }
}
puts "scan_reorder: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] along the clock tree, $removed scan buffers removed"
