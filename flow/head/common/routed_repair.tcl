# Repair after detailed routing on OpenROAD's extraction of the routed layout, which reads the top's
# worst paths within a few ps of sign-off (make correlation); the layout tool's own extraction read
# them up to 108 ps slow (runs/31). Each round extracts both corners from the written DEF, repairs
# slew and capacitance, setup, hold and the chains' hold with scan_en high, and routes again the nets
# whose pins changed.
global routed_block routed_round
set routed_block [ord::get_db_block]
source $::env(PSE_FLOW)/common/load_constraints.tcl

source $::env(PSE_FLOW)/common/routed_extraction.tcl

proc routed_figures {stage} {
  foreach scene {slow fast} {
    utl::info FLW 1402 [format "routed %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# a net's pins by instance and pin name, to find the nets that a repair changed
proc routed_signatures {} {
  set signatures [dict create]
  foreach net [$::routed_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc routed_reroute {before} {
  set after [routed_signatures]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$::routed_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 1403 "routed repair: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/routed_repair_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/routed_repair_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  return $changed
}

source $::env(PSE_FLOW)/common/routing_layers.tcl
source $::env(PSE_FLOW)/common/global_route.tcl
routed_extract $::env(RESULTS_DIR) routed_0
routed_figures "before repair"
for {set routed_round 1} {$routed_round <= $::env(ROUTED_ROUNDS)} {incr routed_round} {
  set setup [worst_slack -max -scene slow]
  set hold [tcl::mathfunc::min [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
  if {$setup >= $::env(ROUTED_SETUP_MARGIN) && $hold >= $::env(ROUTED_HOLD_MARGIN) && $routed_round > 1} {
    break
  }
  set before [routed_signatures]
  global_route -start_incremental
  if {[info exists ::env(ROUTED_RECOVER_TCL)] && $::env(ROUTED_RECOVER_TCL) ne ""} {
    source $::env(ROUTED_RECOVER_TCL)
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_MARGIN)
  source $::env(PSE_FLOW)/common/shift_hold.tcl
  # where the level names one, a step after the round's repairs (the standard top's clock leaves)
  if {[info exists ::env(ROUTED_AFTER_REPAIR_TCL)] && $::env(ROUTED_AFTER_REPAIR_TCL) ne ""} {
    source $::env(ROUTED_AFTER_REPAIR_TCL)
  }
  detailed_placement
  check_placement -verbose
  global_connect
  if {[routed_reroute $before] == 0} {
    break
  }
  routed_extract $::env(RESULTS_DIR) routed_$routed_round
  routed_figures "round $routed_round"
}
