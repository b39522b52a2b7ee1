# Flit bus drivers beside the slice pins, after the first global placement

# Each flit bit that the merge FIFO stores gets one strong buffer in the channel beside its slice pin, and the
# net from there to the FIFO's band is kept from further buffering. Repeaters that repair placed along such a
# net could only stand in the channel, and held its route there. With none, the router is free to take the bus
# over the slices on M6 and M7, where the tracks are mostly unused and the wires are fast.
set driver_cell BUFx12f_ASAP7_75t_R
set driver_offset 1.5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "riu_slice"} {
    continue
  }
  set slice [$inst getName]
  # Pins on the slice's lower edge face a channel below it, and the other way round.
  set inward [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^flit_data\[(\d+)\]$|^flit_last$} $pin -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {($inward > 0 ? [$box yMax] : [$box yMin]) / double($units) + $inward * $driver_offset}]
    set name [string map {[ _ ] {}} "${slice}_$pin"]
    insert_buffer -net [$net getName] -buffer_cell $driver_cell -location [list $x $y] \
      -buffer_name bus_driver_$name -net_name bus_feed_$name

    # The loads stay on the original net, and the slice pin now feeds the new buffer. The buffer is held
    # beside the pin through global placement, and repair may size it.
    foreach feed_iterm [[$iterm getNet] getITerms] {
      if {[$feed_iterm getInst] ne $inst} {
        [$feed_iterm getInst] setPlacementStatus FIRM
      }
    }
    set_dont_touch [get_nets [$net getName]]
    incr drivers
  }
}
puts "bus drivers: $drivers $driver_cell beside the slices' flit pins"
