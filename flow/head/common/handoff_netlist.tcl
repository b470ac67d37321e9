read_db $::env(HANDOFF_ODB)

# Fill, taps and antenna diodes carry no logic. The timing and simulation netlist leaves them out, and
# the physical one keeps every placed instance.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    lappend physical [$master getName]
  }
}
utl::info FLW 1101 "physical cells left out of $::env(HANDOFF_NETLIST): [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
