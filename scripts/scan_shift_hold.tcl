foreach name {SHIFT_ODB PSE_SDC PLATFORM_DIR TECH_LEF EXTRACTION_SETUP SHIFT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1530 "shift hold: $name is not set"
  }
}
if {![file readable $::env(SHIFT_ODB)]} {
  utl::error FLW 1531 "shift hold: cannot read $::env(SHIFT_ODB)"
}

# fast corner only, so every figure below is the fast one
define_corners fast
foreach library $::env(SHIFT_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
source $::env(PSE_ROOT)/flow/head/common/load_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift mode
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_case_analysis 1 $scan_enable

# Scan inputs fed straight from another scan flop are the chain's links, apart from its ends at the
# ports and links that already hold buffers, so they are counted on their own. Every endpoint is
# counted as well.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set counts [dict create link 0 link_violations 0 link_under_margin 0 other_violations 0 other_under_margin 0]
set worst [dict create link "" other ""]
foreach pin [get_pins -hierarchical */SCD] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e29} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set kind [expr {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] ? "link" : "other"}]
  if {$kind eq "link"} {
    dict incr counts link
  }
  if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
  if {$slack < 0} {
    dict incr counts ${kind}_violations
  }
  if {$slack < $margin} {
    dict incr counts ${kind}_under_margin
  }
}
if {[dict get $counts link] == 0} {
  utl::error FLW 1533 "shift hold: no scan link is timed for hold in $::env(SHIFT_ODB)"
}
set violations [sta::endpoint_violation_count min]

set report [open $::env(SHIFT_TABLE) w]
puts $report "layout\t$::env(SHIFT_ODB)"
puts $report "corner\tfast"
puts $report "scan_en\t1"
puts $report "margin_ns\t$margin"
puts $report [format "hold_wns_ns\t%.4f" [worst_slack -min]]
puts $report [format "hold_tns_ns\t%.4f" [total_negative_slack -min]]
puts $report "hold_violations\t$violations"
puts $report "scan_links\t[dict get $counts link]"
puts $report [format "link_hold_wns_ns\t%.4f" [dict get $worst link]]
puts $report "link_violations\t[dict get $counts link_violations]"
puts $report "link_under_margin\t[dict get $counts link_under_margin]"
puts $report [format "other_scd_hold_wns_ns\t%s" [expr {[dict get $worst other] eq "" ? "-" : [format %.4f [dict get $worst other]]}]]
puts $report "other_scd_violations\t[dict get $counts other_violations]"
puts $report "other_scd_under_margin\t[dict get $counts other_under_margin]"
close $report
utl::info FLW 1534 [format "shift hold at fast on %s: WNS %.3f ns, %d violations; %d links, worst %.3f ns, %d violations, %d under %.2f ns" \
  $::env(SHIFT_ODB) [worst_slack -min] $violations [dict get $counts link] [dict get $worst link] \
  [dict get $counts link_violations] [dict get $counts link_under_margin] $margin]
report_checks -path_delay min -to [get_pins -hierarchical */SCD] -format full_clock_expanded -digits 3
