set block [ord::get_db_block]

# supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro masters by their instances
set sram_cells {}
set tile_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_sram_b\d_k\d[./]} [$inst getName]]} {
    lappend sram_cells $master
  } elseif {[regexp {^u_tile\d+$} [$inst getName]]} {
    lappend tile_cells $master
  }
}
set sram_cells [lsort -unique $sram_cells]
set tile_cells [lsort -unique $tile_cells]

# Cell rails climb straight to TopMetal1, which with TopMetal2 covers the die; TopMetal2 carries
# the pins toward the chip.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAM supplies are upright Metal4 pins: Metal5 straps cross them and meet TopMetal1
define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tile supplies are Metal5 straps over every rail, joined where TopMetal1 crosses them
define_pdn_grid -name tile -macro -cells $tile_cells -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
