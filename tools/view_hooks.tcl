# Router settings for writing a level's timing models

# The router times two input pins of a gate on one net as switching together, and the open timer and
# Liberty-based timing of the flat netlist take each arc on its own. Four tied gates on the top's input paths
# put the two 12 to 21 ps apart (runs/handoff.txt), so the models are written per arc.
proc riu_views_per_arc {} {
  set_joint_inputs 0
}
