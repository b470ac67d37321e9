foreach name {SLACK_STAGE SLACK_ODB SLACK_SDC SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "slack endpoints: $name is not set"
  }
}
set spefs [expr {[info exists ::env(SLACK_SPEFS)] ? $::env(SLACK_SPEFS) : ""}]
set corners [expr {$spefs eq "" ? "slow" : [dict keys $spefs]}]

# libraries and parasitics by corner
define_corners {*}$corners
foreach corner $corners {
  set variable SLACK_LIBS_$corner
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 991 "slack endpoints: $variable is not set"
  }
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SLACK_ODB)

# A routed layout is timed on its extraction with propagated clocks, a placed one on placement
# estimates with ideal clocks, as the placed report times it.
if {$spefs ne ""} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SLACK_SDC)
  foreach script $::env(SLACK_RC_SCRIPTS) {
    source $script
  }
  estimate_parasitics -placement
}

# The worst slack of each check and corner, then every endpoint below zero at its worst. A search
# that reaches the path limit may have left endpoints out, so it stops the session.
set limit 200000
set output [open $::env(SLACK_OUT).tmp w]
puts $output "design\t[[ord::get_db_block] getName]"
puts $output "stage\t$::env(SLACK_STAGE)"
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    puts $output [format "wns\t%s\t%s\t%.4f" $check $corner [worst_slack -$side -scene $corner]]
    set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count $limit -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
      utl::error FLW 992 "slack endpoints: $check at $corner reached $limit paths"
    }
    set worst [dict create]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
    puts $output "count\t$check\t$corner\t[dict size $worst]"
    foreach endpoint [lsort [dict keys $worst]] {
      puts $output [format "endpoint\t%s\t%s\t%.4f\t%s" $check $corner [dict get $worst $endpoint] $endpoint]
    }
  }
}
puts $output "end"
close $output
file rename -force $::env(SLACK_OUT).tmp $::env(SLACK_OUT)
puts "slack endpoints: $::env(SLACK_STAGE) timing of [[ord::get_db_block] getName] at $corners written to $::env(SLACK_OUT)"
