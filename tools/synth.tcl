set sources [lassign $argv top out_dir sdc_file]
set base [file join $out_dir $top]

set_thread_count 4

# libraries and wires
read_liberty $::env(SLOW_LIBERTY)
read_liberty $::env(SRAM_SLOW_LIBERTY)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# scan flops come in at layout, so synthesis maps plain flops only
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
read_rtl -top $top -ignore_assertions $sources
if {[string match pse_top* $top]} {
  read_rtl -blackbox pse_tile
}

# registers stay as written until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results
report_results > $base.results.txt
report_cell_usage > $base.cells.txt
write_netlist $base.v

# cell counts
set counts [dict create total 0 logic 0 buffers 0 flops 0 latches 0 clock_gates 0 ties 0 macros 0]
set area 0.0
set scan_growth 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match pse_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^sg13g2_dfrbpq?_([12])$} $master -> size]} {
    dict incr counts flops
    set twin [string map {dfrbp sdfrbp} $master]
    set scan_growth [expr {$scan_growth + [get_property [get_lib_cells $twin] area] - [get_property $cell area]}]
  } elseif {[string match sg13g2_dl* $master]} {
    dict incr counts latches
  } elseif {[string match sg13g2_slgcp_* $master]} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}

set report [open $base.counts.txt w]
foreach line [list \
    [format "level %s" $top] \
    [format "cells %d" [dict get $counts total]] \
    [format "logic_cells_without_buffers %d" [dict get $counts logic]] \
    [format "flops %d" [dict get $counts flops]] \
    [format "buffers %d" [dict get $counts buffers]] \
    [format "latches %d" [dict get $counts latches]] \
    [format "clock_gates %d" [dict get $counts clock_gates]] \
    [format "tie_cells %d" [dict get $counts ties]] \
    [format "macros_and_blocks %d" [dict get $counts macros]] \
    [format "cell_area_um2 %.1f" $area] \
    [format "scan_swap_growth_um2 %.1f" $scan_growth]] {
  puts $line
  puts $report $line
}
close $report

set area_file [open $base.area w]
puts $area_file [format "%.1f %.1f" $area $scan_growth]
close $area_file
