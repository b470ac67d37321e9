# The flow's detailed placement reads the platform's parasitics table again, so the cuts get their
# resistance back before the repair and the cloning step judge placed timing.
source $::env(PSE_FLOW)/common/cut_resistance.tcl
source $::env(PSE_FLOW)/pse_top/unfence.tcl
source $::env(PSE_FLOW)/common/place_repair.tcl

# The chains are stitched after the ports got their buffers, and repair takes out a buffer that gains
# no time, so a scan input can reach its first flop bare. Such an input gets a buffer that stays.
set block [ord::get_db_block]
set bare_inputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name scan_input_buffer]
      set_dont_touch $buffer
      incr bare_inputs
      break
    }
  }
}
utl::info FLW 947 "$bare_inputs scan inputs buffered"
if {$bare_inputs > 0} {
  detailed_placement
}

source $::env(PSE_FLOW)/common/clone_timing.tcl
