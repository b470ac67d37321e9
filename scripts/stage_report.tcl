foreach name {STAGE_LAYOUT STAGE_SPEF STAGE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 943 "stage report: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {}}] ($name)"
  }
}

define_corners slow
foreach library $::env(STAGE_LIBS) {
  read_liberty -corner slow $library
}

# Sign-off's own database is written by another program, so its DEF from the same session is read.
if {[file extension $::env(STAGE_LAYOUT)] eq ".def"} {
  foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
  }
  read_def $::env(STAGE_LAYOUT)
} else {
  read_db $::env(STAGE_LAYOUT)
}
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set design [$block getName]
set period [get_property [get_clocks clk] period]
set output [open $::env(STAGE_TABLE) w]
puts $output "design\t$design"
puts $output "layout\t$::env(STAGE_LAYOUT)"
puts $output "parasitics\t$::env(STAGE_SPEF)"
puts $output "period_ns\t$period"
puts $output "worst_setup_slack_ns\t[format %.4f [worst_slack -max]]"

# capture registers of each stage of the specification's stage estimates, by level
set stages [dict create \
  pse_tile {
    E4 {*u_sampler_*.zeros_e4* *u_sampler_*.log_mantissa_e4*}
    E5 {*u_sampler_*.gap_time*}
    E9 {u_sort.ev_valid* u_sort.ev_time* u_sort.ev_src* u_sort.g_slot*.time_q* u_sort.g_slot*.src_q*}
  } \
  pse_top {
    E9 {u_merge.e9_* u_merge.g_slot*.e9_*}
    E10 {u_merge.e10_* u_merge.g_slot*.e10_*}
    E11 {u_merge.e11_* u_merge.g_slot*.e11_* u_merge.g_split*}
    E12 {u_merge.drv_* u_merge.g_drive*.time_q* u_merge.g_drive*.src_q*}
  }]
# the derivative's merge is the standard top's
dict set stages pse_top_128x64 [dict get $stages pse_top]
if {![dict exists $stages $design]} {
  utl::error FLW 944 "stage report: no pipeline stages are listed for $design"
}
puts $output "stages\t[join [dict keys [dict get $stages $design]] { }]"

# The arrival counts from the capture register's own clock edge, so that skew is charged to the
# stage. Each register must end one timed path, or the stage is not covered whole, except a register
# whose input is constant (the tile's first slot has source bits tied low).
dict for {stage patterns} [dict get $stages $design] {
  set registers {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend registers $cell
      }
    }
  }
  set worst -1
  set worst_slack 0
  set worst_register ""
  set timed 0
  set tied 0
  if {[llength $registers] > 0} {
    set pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr tied
      }
    }
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
      -endpoint_path_count 1]
    set timed [llength $ends]
    foreach end $ends {
      set arrival [expr {([$end data_arrival_time] - [$end target_clk_delay]) * 1e9}]
      if {$arrival > $worst} {
        set worst $arrival
        set worst_slack [expr {[$end slack] * 1e9}]
        set worst_register [regsub {/[^/]+$} [get_full_name [$end pin]] {}]
      }
    }
  }
  puts $output [join [list stage $stage [llength $registers] $timed $tied [format %.4f $worst] \
    [format %.4f $worst_slack] $worst_register $patterns] \t]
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
puts $output "end"
close $output
