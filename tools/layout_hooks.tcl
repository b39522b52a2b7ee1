# Router-specific steps that the layout hooks call by a neutral name

# Timing repair on a global route, with the flow's margins, that moves no placed cell.
# Cells moved for shorter wires reroute their nets through a channel whose horizontal tracks are
# 94 to 99% used (runs/top_closure.rst), and the route then ended with one or two gcell edges over.
proc riu_repair_timing_in_place {} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose -skip_cell_moves
}
