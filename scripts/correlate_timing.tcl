set corner $::env(CORR_CORNER)
foreach name {CORR_ODB CORR_SDC CORR_ENDPOINTS_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "timing correlation: $name is not set"
  }
}
foreach library $::env(CORR_LIBS) {
  read_liberty $library
}
read_db $::env(CORR_ODB)

# either a SPEF as read, or the layout tool's own extraction as the flow sets it up
source [file join [file dirname [info script]] .. flow common cut_resistance.tcl]
if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
  read_spef $::env(CORR_SPEF)
  set source spef
} else {
  extract_parasitics -for_timing -ext_model_file $::env(CORR_RULES)
  set source extraction
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# the endpoints: read from a list, or the worst ones of this session
set check [expr {$corner eq "slow" ? "max" : "min"}]
if {[info exists ::env(CORR_ENDPOINTS_IN)] && $::env(CORR_ENDPOINTS_IN) ne ""} {
  set handle [open $::env(CORR_ENDPOINTS_IN)]
  set endpoints [split [string trim [read $handle]] \n]
  close $handle
} else {
  set ranked {}
  foreach path [find_timing_paths -path_delay $check -group_path_count $::env(CORR_COUNT) -endpoint_path_count 1] {
    lappend ranked [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set endpoints [lmap entry [lrange [lsort -real -index 1 $ranked] 0 $::env(CORR_COUNT)-1] {lindex $entry 0}]
  set handle [open $::env(CORR_ENDPOINTS_OUT) w]
  puts $handle [join $endpoints \n]
  close $handle
}
if {[llength $endpoints] == 0} {
  utl::error FLW 971 "timing correlation: no endpoints"
}

# one line a path point: endpoint, pin, arrival
set output [open $::env(CORR_POINTS) w]
puts $output "source\t$source"
foreach endpoint $endpoints {
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $endpoint]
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
puts "timing correlation: [llength $endpoints] endpoints from $source written to $::env(CORR_POINTS)"
