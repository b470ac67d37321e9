read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# only the macros and the spare groups stay, with the tie wiring
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL" && ![string match spare_* [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(LAYOUT_DEF)
