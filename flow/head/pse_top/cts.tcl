# The tree builder would put the SRAM clocks on one macro tree with the tiles, far from their read
# registers, so their clock pins are taken off the net here and joined to the register tree once it
# stands (post_cts.tcl). The tiles stay on: the builder reaches each tile's clk pin early by the
# clock-tree path of the tile's Liberty.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 960 "[$inst getName]/A_CLK is not connected"
  }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
