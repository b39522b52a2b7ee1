# Picture of a placed DEF for the run records
# openroad -exit scripts/layout_image.tcl, under QT_QPA_PLATFORM=offscreen, with DEF, IMAGE and LEFS set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, SRAMs, pins and the M5 straps; the rails and tracks would hide the cells
set options {}
foreach layer {M1 M2 M4 V1 V2 V3 V4} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Tracks/Pref false} -display_option [list "Tracks/Non Pref" false]
save_image -width 800 {*}$options $::env(IMAGE)
