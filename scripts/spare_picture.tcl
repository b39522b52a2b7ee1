# Picture of a DEF with its spare cells highlighted and each spare group named (openroad, QT_QPA_PLATFORM=offscreen)

foreach lef $::env(RIU_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(RIU_PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# group label positions, above each group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]{2,})_} [$inst getName] -> digits]} {
    set box [$inst getBBox]
    dict lappend groups [format g%02d [scan $digits %d]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {double([$box yMax]) / $units}]
  }
}
set labels {}
dict for {group points} $groups {
  set sum 0.0
  set top 0.0
  foreach {x y} $points {
    set sum [expr {$sum + $x}]
    set top [expr {max($top, $y)}]
  }
  lappend labels $group [expr {2.0 * $sum / [llength $points]}] [expr {$top + 0.5}]
}

# Highlights and labels work only with the GUI open, so the picture is drawn by a script that gui::show
# runs before closing again.
set png $::env(RIU_PICTURE_PNG)
file delete -force $png
gui::show {
  select -type Inst -name spare_* -highlight 3
  foreach {group x y} $labels {
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 12 $group
  }
  foreach control {Layers/* Tracks/* Instances/Physical/* Misc/Instances/*} {
    gui::set_display_controls $control visible false
  }
  save_image -width $::env(RIU_PICTURE_WIDTH) $png
} false
if {![file exists $png]} {
  error "no picture written to $png"
}
puts "[dict size $groups] spare groups in $png"
