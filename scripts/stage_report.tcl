set corner slow
define_corners $corner
foreach library $::env(STAGE_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed databases come with their parasitics, placed ones are estimated
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set design [$block getName]
set period [get_property [get_clocks clk] period]
set output [open $::env(STAGE_TABLE) w]
puts $output "design\t$design"
puts $output "database\t$::env(STAGE_ODB)"
puts $output "parasitics\t$parasitics"
puts $output "period_ns\t$period"

# capture registers of each pipeline stage, by level
set stages [dict create \
  pse_tile {
    E4 {*u_sampler_*.zeros_e4* *u_sampler_*.log_mantissa_e4*}
    E5 {*u_sampler_*.gap_time*}
    E9 {u_sort.ev_valid* u_sort.ev_time* u_sort.ev_src*}
  } \
  pse_top {
    E10 {u_merge.e10_*}
    E11 {u_merge.e11_*}
    E12 {u_merge.drv_*}
  }]
if {![dict exists $stages $design]} {
  utl::error STG 1 "no pipeline stages are listed for $design"
}

# The arrival counts from the capture register's own clock edge, so that clock skew is charged to
# the stage once the tree is built.
dict for {stage patterns} [dict get $stages $design] {
  set registers {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property [get_property $cell liberty_cell] is_sequential]} {
        lappend registers $cell
      }
    }
  }
  set worst -1
  set worst_slack 0
  set worst_register ""
  if {[llength $registers] > 0} {
    set pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      set arrival [expr {([$end data_arrival_time] - [$end target_clk_delay]) * 1e9}]
      if {$arrival > $worst} {
        set worst $arrival
        set worst_slack [expr {[$end slack] * 1e9}]
        set worst_register [get_full_name [get_property [get_property $end endpoint] instance]]
      }
    }
  }
  puts $output [join [list stage $stage [llength $registers] $worst $worst_slack $worst_register $patterns] \t]
}

# Sinks of each register, counted through buffers and inverters, so that a buffer tree does not hide
# a wide fan-out.
proc count_sinks {net depth} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 64 && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          incr sinks [count_sinks [$pin getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr sinks
    }
  }
  incr sinks [llength [$net getBTerms]]
  return $sinks
}

set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $output [join [list sinks [$inst getName] [[$iterm getMTerm] getName] [count_sinks [$iterm getNet] 0]] \t]
    }
  }
}
puts $output "registers\t$registers"
close $output
