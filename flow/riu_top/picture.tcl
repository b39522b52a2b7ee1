# Picture of a riu_top DEF, with or without the supply nets (openroad, QT_QPA_PLATFORM=offscreen)

foreach lef $::env(RIU_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(RIU_PICTURE_DEF)

set options {}
if {!$::env(RIU_PICTURE_SUPPLY)} {
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
  }
}
save_image -width 1200 {*}$options $::env(RIU_PICTURE_PNG)
