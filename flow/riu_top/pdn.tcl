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
# The spine draws a few mW, and each strap pair takes landings on M2 to M4 at every rail and on M6 at every M8
# strap, across the channel's east-west buses. Global routing ended over capacity only beside straps, and most
# at the pair at x = 199.3 um, where all of the channel's traffic turns into the leg. So the pairs stand 21.6 um
# apart, with none between x = 189 and 210 um.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 13.5

# top mesh
# Sign-off draws each slice's current from the middle of its M5 supply pins, which are 0.408 um wide (1.1 ohm a
# micron), so the length of pin between that line and the nearest M8 strap, and the stack there, set most of the
# drop. Each rail's M8 straps are 5 um apart, and the offset puts the slices' middle lines (y = 70.74 and
# 228.42 um) within 1.4 um of a strap of either rail in both rows.
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 5 -offset 2.42

# Each rail's M9 straps are 10 um apart, so that every fifth one passes under a bump of the 50 um lattice (VDD
# at 25 + 50n um, VSS at 50 + 50n um from the die corner). The offset counts from the core edge, so it must
# follow any change of the core margin (2.16 um). M9 takes 3.6 um, which keeps the 1 um that wide M9 needs
# between the rails.
add_pdn_stripe -grid top -layer M9 -width 3.6 -spacing 1.4 -pitch 10 -offset 2.84

add_pdn_connect -grid top -layers {M1 M2}
# On the track grid, each landing on M3 and M4 closes one track where it would close two.
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}

# The M5 to M8 stacks cross the M6 and M7 tracks that carry the slice buses and the clock tree, so they stay
# small. With M8 straps every 2.5 um the spine's stacks stand that close along each of its M5 straps, and at two
# cuts a row and column they left global routing over capacity in the channel. The spine draws a few mW, so
# its stacks take one cut a layer, and the slices' take two a row and column. The cut pitch keeps V6 apart as
# the deck needs.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 supply pins meet the M8 straps that cross them
# The slices' 0.408 um pins would take two cut columns, and those stacks cost the slice buses 22,000 gcell
# tracks on M7 and left global routing 15 edges over. One column and two rows keep M7 as with the narrow pins,
# and the drop stays within the top's 2%.
define_pdn_grid -name slice -macro -cells riu_slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 1
