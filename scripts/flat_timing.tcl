set corner $::env(FLAT_CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 980 "flat timing at $corner: cannot read $::env($name) ($name)"
  }
}

# both levels' routed netlists, linked flat, each copy of the tile with its own extracted wires
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP_DESIGN)
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# the top's constraints as its sign-off run timed them, written with capacitance in fF
set ::clock_tree_built 1
set_cmd_units -capacitance fF
read_sdc $::env(FLAT_SDC)
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]

# every path, then the paths across each tile's edge
set summary {}
set setup [worst_slack -max]
set hold [worst_slack -min]
lappend summary [format "flat %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

foreach tile $tiles {
  set inputs [get_pins -filter "direction == input" $tile/*]
  set outputs [get_pins -filter "direction == output" $tile/*]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    utl::error FLW 981 "flat timing at $corner: no boundary pins found on $tile"
  }
  set figures {}
  foreach side {inputs outputs} pins [list $inputs $outputs] {
    foreach check {max min} {
      set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
      if {[llength $paths] == 0} {
        utl::error FLW 982 "flat timing at $corner: no $check path through the $side of $tile"
      }
      lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  lappend summary [format "flat %s %s boundary in setup %s hold %s, out setup %s hold %s ns" $corner $tile {*}$figures]
  report_checks -path_delay max -through $inputs -digits 3
  report_checks -path_delay max -through $outputs -digits 3
  report_checks -path_delay min -through $inputs -digits 3
  report_checks -path_delay min -through $outputs -digits 3
}

foreach line $summary {
  puts $line
}
if {$setup < 0 || $hold < 0} {
  utl::error FLW 983 [format "flat timing at %s misses: setup %.3f, hold %.3f ns" $corner $setup $hold]
}
