# SRAM supply vias: M4 landing kept to one minimum width
#
# Where an M5 strap crosses an SRAM's M4 supply pin, the grid's via fills the whole crossing, so its M4 landing
# is 0.408 by 0.096 um. Inside the SRAM's pin that is harmless, but the SRAM's view is a black box, and in the
# assembled top the landing stands alone: 0.096 um is an even multiple of M4's minimum width, which M4.W.3
# forbids (3,307 markers in the top's sign-off of 4f7030c). Until the core grid's stacks took one cut column,
# the same via name came from those stacks with a landing of one minimum width, and the rule held. Each such
# via is now replaced by a copy whose M4 landing is one minimum width tall, centred on the cuts; the cuts and
# the M5 landing are unchanged.
set block [ord::get_db_block]
set m4 [[$block getTech] findLayer M4]
set min_width [$m4 getWidth]
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
    continue
  }
  set tall 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4 && [$box getDY] > $min_width} {
      set tall 1
    }
  }
  if {!$tall} {
    continue
  }
  set narrow [odb::dbVia_create $block "[$via getName]_m4min"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$layer eq $m4} {
      set y1 [expr {($y1 + $y2) / 2 - $min_width / 2}]
      set y2 [expr {$y1 + $min_width}]
    }
    odb::dbBox_create $narrow $layer [$box xMin] $y1 [$box xMax] $y2
  }
  set uses {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] eq $via} {
          lappend uses [list $swire $sbox [$sbox getViaXY] [$sbox getWireShapeType]]
        }
      }
    }
  }
  foreach use $uses {
    lassign $use swire sbox xy type
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $narrow [lindex $xy 0] [lindex $xy 1] $type
  }
  puts "sram vias: [llength $uses] of [$via getName] take a landing of one M4 width"
}

source $::env(RIU_COMMON)/guards.tcl
riu_check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
