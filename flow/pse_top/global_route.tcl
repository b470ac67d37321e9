source $::env(PSE_FLOW)/common/global_route.tcl
set block [ord::get_db_block]

# The tile's abstract gives each pin its antenna areas, but sign-off also counts the top's metal below
# a pin's gate entry, which the layout tool's check leaves out: u_tile2/seed_data[25] read 199.26 in
# the flow and 203.46 at sign-off. The broadcasts that reach several tiles carry the longest wires
# into tile inputs, so each of their tile inputs gets a diode beside its pin before the wires are
# laid; nets into one tile passed sign-off's check without (runs/22).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach net [$block getNets] {
  set tile_inputs {}
  foreach iterm [$net getITerms] {
    if {[regexp {^u_tile\d+$} [[$iterm getInst] getName]] && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] ne "clk"} {
      lappend tile_inputs $iterm
    }
  }
  if {[llength $tile_inputs] < 2} {
    continue
  }
  foreach iterm $tile_inputs {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "tile_input_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
utl::info FLW 948 "$diodes diodes beside tile inputs on nets shared by tiles"
