foreach name {REORDER_INPUT REORDER_OUTPUT REPORTS_DIR PSE_FLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1535 "scan reorder run: $name is not set"
  }
}
read_db $::env(REORDER_INPUT)
source $::env(PSE_FLOW)/common/scan_reorder.tcl
write_db $::env(REORDER_OUTPUT)
