# riu_top supply grid: M8 and M9 mesh from the bumps, stacked down to the slices' M5 pins and the spine's rails

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# spine rails and their M5 straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7

# top mesh
# Each rail's M8 and M9 straps are 10 um apart, so that every fifth one passes under a bump of the 50 um
# lattice (VDD at 25 + 50n um, VSS at 50 + 50n um from the die corner). The offset counts from the core edge,
# so it must follow any change of the core margin (2.16 um).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.84
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.84

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The M5 to M8 stacks are kept to two cuts a row and column, so that each takes little of the M6 and M7 tracks
# that carry the slice buses and the clock tree. Their cut pitch keeps V6 apart as the deck needs.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 supply pins meet the M8 straps that cross them
define_pdn_grid -name slice -macro -cells riu_slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
