set corner $::env(CORR_CORNER)
foreach name {CORR_ODB CORR_SDC CORR_SPEF CORR_ENDPOINTS CORR_POINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "timing correlation: $name is not set"
  }
}
foreach library $::env(CORR_LIBS) {
  read_liberty $library
}
read_db $::env(CORR_ODB)
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# sign-off's worst endpoints, one a line with its slack there
set handle [open $::env(CORR_ENDPOINTS)]
set endpoints [lmap line [split [string trim [read $handle]] \n] {lindex [split $line \t] 0}]
close $handle
if {[llength $endpoints] == 0} {
  utl::error FLW 971 "timing correlation: no endpoints in $::env(CORR_ENDPOINTS)"
}

# A SPEF that lacks nets leaves their drivers at zero load, so the count is compared between the sessions.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  utl::error FLW 974 "timing correlation: no count of drivers without parasitics"
}

# one line a path point: endpoint, pin, arrival
set check [expr {$corner eq "slow" ? "max" : "min"}]
set output [open $::env(CORR_POINTS) w]
puts $output "source\t[file tail $::env(CORR_SPEF)]"
puts $output "unannotated\t$bare"
foreach endpoint $endpoints {
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $endpoint]
  }
  if {[llength $target] == 0} {
    utl::error FLW 973 "timing correlation: $endpoint is neither a pin nor a port"
  }
  set paths [find_timing_paths -path_delay $check -to $target -group_path_count 1]
  if {[llength $paths] != 1} {
    utl::error FLW 972 "timing correlation: no path to $endpoint"
  }
  set path [lindex $paths 0]
  puts $output [format "slack\t%s\t%.4f" $endpoint [get_property $path slack]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    puts $output [format "point\t%s\t%s\t%.4f" $endpoint $name [get_property $point arrival]]
  }
}
close $output
puts "timing correlation: [llength $endpoints] endpoints on [file tail $::env(CORR_SPEF)] written to $::env(CORR_POINTS)"
