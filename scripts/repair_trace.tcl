foreach name {TRACE_ODB TRACE_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1301 "repair trace: $name is not set"
  }
}
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# one line an instance: name, master, area in um2, placement
set output [open $::env(TRACE_TSV) w]
puts $output "source\t[file tail $::env(TRACE_ODB)]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  lassign [$inst getLocation] x y
  puts $output [format "%s\t%s\t%.4f\t%.3f\t%.3f" [$inst getName] [$master getName] $area \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
  incr count
}
puts $output "instances\t$count"
close $output
utl::info FLW 1302 "repair trace: $count instances of [file tail $::env(TRACE_ODB)] in $::env(TRACE_TSV)"
