# Slice power grid: rails on M1 and M2, straps on M5, which are also the pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The top's drop analysis feeds each slice from the middle of these pins, so their width sets most of the top's
# drop: 0.12 um left it at 2.3 to 2.9%. M5 takes the widths of its width table up to 0.48 um, and 0.408 um costs
# 30% of the M5 tracks, where routing uses a tenth.
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails land on M3 and M4 at every rail under each strap. As wide as the 0.408 um strap,
# the landings closed the M3 tracks under it, and off the track grid each closed two M4 tracks where one
# suffices, so global routing was left a track over beside a strap. One cut column on the grid keeps them small.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -ongrid {M3 M4}

# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps run over them and take a via at every crossing.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
