# After detailed routing: timing repair on the routed extraction, then the area taken back from repair
# cells on paths with slack to spare. Both route the nets they change again.
if {$::env(ROUTED_ROUNDS) > 0} {
  source $::env(PSE_FLOW)/common/routed_repair.tcl
}
if {$::env(RECOVER_AREA)} {
  source $::env(PSE_FLOW)/common/recover_area.tcl
}
