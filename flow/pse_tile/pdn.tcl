add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5

# Metal1 and Metal5 both run east to west, so straps at a usual pitch would miss most rails. Every
# rail gets its own Metal5 strap, 1.36 um wide to stay under the 1.4 um at which vias need two cuts.
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal5 -width 1.36 -followpins

# Without split cuts the two parallel layers get one via array along the whole rail, which closes
# Metal2 to Metal4 over it. Split cuts leave single via stacks on the track grid at a fixed pitch.
set rail_via_pitch $::env(TILE_RAIL_VIA_PITCH)
add_pdn_connect -grid tile_grid -layers {Metal1 Metal5} \
  -split_cuts [list Metal2 $rail_via_pitch Metal3 $rail_via_pitch Metal4 $rail_via_pitch]

pdngen
