source $::env(PSE_FLOW)/common/global_route.tcl
set block [ord::get_db_block]

# The tile's abstract gives each pin its antenna areas, but sign-off also counts the top's metal below
# a pin's gate entry, which the layout tool's check leaves out: u_tile2/seed_data[25] read 199.26 in
# the flow and 203.46 at sign-off (runs/22), and a feed into one tile alone,
# u_tile3/fd_entry[14], read 694 at sign-off with no diode (run 24). Every tile input but the clock
# gets a diode beside its pin before the wires are laid.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach tile [$block getInsts] {
  if {![regexp {^u_tile\d+$} [$tile getName]]} {
    continue
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "tile_input_diode_$diodes"]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
utl::info FLW 948 "$diodes diodes beside tile inputs"
