read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Only the macros and the spare groups stay, with the tie wiring. Cells named in SPARE_USED keep the
# wires of the nets that they drive or take.
set kept [dict create]
if {[info exists ::env(SPARE_USED)]} {
  foreach name $::env(SPARE_USED) {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      utl::error FLW 1130 "no spare cell $name"
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set kept [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  set name [$net getName]
  if {[$net getWire] ne "NULL" && ![string match spare_* $name] && ![dict exists $kept $name]} {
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
