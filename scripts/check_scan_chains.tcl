foreach name {CHECK_ODB CHECK_TABLE PSE_FLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1536 "scan chain check: $name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  utl::error FLW 1537 "scan chain check: cannot read $::env(CHECK_ODB)"
}
source $::env(PSE_FLOW)/common/scan_walk.tcl
read_db $::env(CHECK_ODB)
if {[catch {scan_walk::read_table $::env(CHECK_TABLE)} table]} {
  utl::error FLW 1538 "scan chain check: $table"
}
set problems [scan_walk::compare [ord::get_db_block] $table]
foreach problem $problems {
  utl::warn FLW 1539 $problem
}
if {[llength $problems] > 0} {
  utl::error FLW 1540 "scan chain check: $::env(CHECK_ODB) disagrees with $::env(CHECK_TABLE) (warnings above)"
}
set flops 0
dict for {chain names} $table {
  incr flops [llength $names]
}
utl::info FLW 1541 "scan chain check: [dict size $table] chains, $flops flops, in $::env(CHECK_ODB) as $::env(CHECK_TABLE) lists them"
