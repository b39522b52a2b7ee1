# A spliced DEF back into a database for the flow's last stages, spares under dont_touch again

set lefs {}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[lsearch -exact $lefs $lef] < 0} {
    lappend lefs $lef
    read_lef $lef
  }
}
read_def $::env(RIU_SPLICED_DEF)
set block [ord::get_db_block]

# The flop stays free of dont_touch, as in the flow.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_(.+)$} [$inst getName] -> role] && $role ne "dff"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_g[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "def_to_db: $kept spare cells under dont_touch"
write_db $::env(RIU_SPLICED_DB)
