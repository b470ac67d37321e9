# The flow sources its hooks from within a proc, and the procs below share these names.
global hold_floor limit_margin max_fanout most_sinks setup_floor spef_files spef_index \
  start_cap_share start_slew_share last_figures

# settings
foreach name {ROUTED_EXTRACT_EXE ROUTED_EXTRACT_TCL ROUTED_MAX_RULES ROUTED_MIN_RULES RECOVER_DIR RECOVER_SYNTH_NETLIST \
    TECH_LEF SC_LEF FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1320 "area recovery: $name is not set"
  }
}
proc setting {name default} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![string is double -strict $value]} {
    utl::error FLW 1321 "area recovery: $name is '$value', not a number"
  }
  return $value
}
set candidate_setup [setting RECOVER_SETUP_SLACK 1.0]
set candidate_hold [setting RECOVER_HOLD_SLACK 0.2]
set keep_setup [setting RECOVER_KEEP_SETUP 0.05]
set keep_hold [setting RECOVER_KEEP_HOLD 0.05]
set most_loss [setting RECOVER_MOST_LOSS 0.02]
set limit_margin [expr {[setting RECOVER_LIMIT_MARGIN 10] / 100.0}]
set max_fanout [setting RECOVER_MAX_FANOUT 8]
set most_sinks [setting RECOVER_MOST_SINKS 32]
set batch_size [setting RECOVER_BATCH 64]
set max_span [setting RECOVER_MAX_SPAN 0]
set block [ord::get_db_block]
file mkdir $::env(RECOVER_DIR)

# A candidate must keep more slack than the check after each batch, or its change could use up a path.
if {$keep_setup < 0 || $keep_hold < 0} {
  utl::error FLW 1322 "area recovery: the kept setup and hold slack ($keep_setup, $keep_hold ns) must not be negative"
}
if {$candidate_setup <= $keep_setup || $candidate_hold <= $keep_hold} {
  utl::error FLW 1323 "area recovery: candidates need more slack than is kept after each batch\
    (setup $candidate_setup against $keep_setup ns, hold $candidate_hold against $keep_hold ns)"
}

source $::env(PSE_FLOW)/common/routed_extraction.tcl

proc index_spef {scene} {
  set handle [open [dict get $::spef_files $scene]]
  set text [read $handle]
  close $handle
  set start [string first "*D_NET" $text]
  if {$start < 0} {
    utl::error FLW 1325 "area recovery: no net in [dict get $::spef_files $scene]"
  }
  set names [dict create]
  set map_at [string first "*NAME_MAP" $text]
  if {$map_at >= 0} {
    foreach line [split [string range $text $map_at [expr {[string first "\n*PORTS" $text $map_at] > 0 ?
        [string first "\n*PORTS" $text $map_at] : $start}]] \n] {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set names $key [string map {\\ {}} $name]
      }
    }
  }
  set nets [dict create]
  set header [string range $text 0 [expr {$start - 1}]]
  foreach section [lrange [split [string map [list "\n*D_NET" "\x01*D_NET"] [string range $text $start end]] \x01] 0 end] {
    if {![regexp {^\*D_NET\s+(\S+)} $section -> key]} {
      utl::error FLW 1326 "area recovery: a net section of [dict get $::spef_files $scene] has no name"
    }
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    dict set nets $name "$section\n"
  }
  dict set ::spef_index $scene [list $header $nets]
}

# parasitics after a change: estimates for every net, then the extraction again for the unchanged ones
proc update_parasitics {estimated} {
  estimate_parasitics -placement
  foreach scene {slow fast} {
    lassign [dict get $::spef_index $scene] header nets
    set path $::env(RECOVER_DIR)/kept_$scene.spef
    set handle [open $path w]
    puts -nonewline $handle $header
    dict for {name section} $nets {
      if {![dict exists $estimated $name]} {
        puts -nonewline $handle $section
      }
    }
    close $handle
    read_spef -corner $scene $path
  }
}

proc drive {master} {
  return [expr {[regexp {_(\d+)$} $master -> strength] ? $strength : 0}]
}

proc cell_area {master} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc pin_value {iterm property} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] == 0} {
    return ""
  }
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

proc logic_loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# half-perimeter of the pins of some nets together, in um
proc pins_span {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Leaves reached from a register output through buffers and inverters, as the cloning step counts them.
proc leaves {net {depth 0}} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 20 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [signal_iterms $inst output] {
        incr count [leaves [$out getNet] [expr {$depth + 1}]]
      }
    } else {
      incr count
    }
  }
  return $count
}

proc register_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    return $net
  }
  if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
    set input [lindex [signal_iterms $inst input] 0]
    return [register_driver [$input getNet]]
  }
  return ""
}

# limits as the slack that is left, a share of each limit; the start's own tightest figure stands if lower
proc limit_state {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]
}

# Worst slack may fall by RECOVER_MOST_LOSS from the start, and never under the kept margins.
proc check_state {label nets} {
  set failures {}
  set setup [worst_slack -max -scene slow]
  set hold [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
  if {$setup < $::setup_floor} {
    lappend failures [format "setup %.3f ns under %.3f" $setup $::setup_floor]
  }
  if {$hold < $::hold_floor} {
    lappend failures [format "hold %.3f ns under %.3f" $hold $::hold_floor]
  }
  lassign [limit_state] slews caps fanouts slew_share cap_share
  if {$slews + $caps + $fanouts > 0} {
    lappend failures "$slews slew, $caps capacitance and $fanouts fanout violations"
  }
  if {$slew_share < min($::limit_margin, $::start_slew_share) - 1e-6} {
    lappend failures [format "slew within %.1f%% of its limit" [expr {100 * $slew_share}]]
  }
  if {$cap_share < min($::limit_margin, $::start_cap_share) - 1e-6} {
    lappend failures [format "capacitance within %.1f%% of its limit" [expr {100 * $cap_share}]]
  }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set root [register_driver $net]
    if {$root ne "" && [leaves $root] > $::most_sinks} {
      lappend failures "register net [$root getName] reaches over $::most_sinks sinks"
    }
  }
  set ::last_figures [list $setup $hold $slews $caps $fanouts $slew_share $cap_share]
  return $failures
}

# Takes a buffer out, its loads onto its input net, and returns what puts it back.
proc remove_buffer {inst} {
  set input [lindex [signal_iterms $inst input] 0]
  set output [lindex [signal_iterms $inst output] 0]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads [lmap iterm [$out_net getITerms] {
    if {$iterm eq $output} continue
    set iterm
  }]
  set record [list buffer [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$in_net getName] [$out_net getName] [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [[$input getMTerm] getName] [[$output getMTerm] getName]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $record
}

proc restore {record} {
  set block [ord::get_db_block]
  if {[lindex $record 0] eq "size"} {
    lassign $record kind name master
    replace_cell [$block findInst $name] $master
    return
  }
  lassign $record kind name master location orient in_name out_name loads in_pin out_pin
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_name]
  [$inst findITerm $in_pin] connect [$block findNet $in_name]
  [$inst findITerm $out_pin] connect $out_net
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $out_net
  }
}

proc apply_change {candidate} {
  lassign $candidate key kind name target
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  if {$kind eq "size"} {
    set record [list size $name [[$inst getMaster] getName]]
    replace_cell $inst $target
    return $record
  }
  # a neighbour taken out earlier may have moved loads onto this buffer's nets
  set output [lindex [signal_iterms $inst output] 0]
  set input [lindex [signal_iterms $inst input] 0]
  if {[logic_loads [$input getNet]] - 1 + [logic_loads [$output getNet]] > $::max_fanout} {
    return ""
  }
  return [remove_buffer $inst]
}

# names of the nets that a change leaves to routing, and of those whose wires no longer fit the extraction
proc record_nets {record} {
  if {[lindex $record 0] eq "size"} {
    set inst [[ord::get_db_block] findInst [lindex $record 1]]
    return [list [lmap iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
      [$iterm getNet] getName
    }] {}]
  }
  return [list [list [lindex $record 5]] [list [lindex $record 5] [lindex $record 6]]]
}

# synthesized masters, to tell cells that repair made larger
set synthesized [dict create]
foreach path $::env(RECOVER_SYNTH_NETLIST) {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\(} $line -> master name]} {
      dict set synthesized [string map {\\ {}} $name] $master
    }
  }
  close $handle
}
if {[dict size $synthesized] == 0} {
  utl::error FLW 1327 "area recovery: no cell in $::env(RECOVER_SYNTH_NETLIST)"
}

# timing on the routed extraction before any change
set spef_index [dict create]
set spef_files [routed_extract $::env(RECOVER_DIR) recover_start]
foreach scene {slow fast} {
  index_spef $scene
}
lassign [limit_state] - - - start_slew_share start_cap_share
set setup_floor $keep_setup
set hold_floor $keep_hold
set start_failures [check_state start {}]
set start_figures $last_figures
if {[llength $start_failures] > 0} {
  utl::error FLW 1328 "area recovery: the routed layout misses before any change: [join $start_failures {; }]"
}
set setup_floor [expr {max($keep_setup, [lindex $start_figures 0] - $most_loss)}]
set hold_floor [expr {max($keep_hold, [lindex $start_figures 1] - $most_loss)}]
utl::info FLW 1335 [format "area recovery: setup slack kept at %.3f ns or more, hold slack at %.3f ns or more" \
  $setup_floor $hold_floor]
set start_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set start_area [expr {$start_area + [cell_area [$inst getMaster]]}]
  }
}

# candidates: repair buffers to take out, larger cells to step down, by delay bought per area
set repair_buffer [expr {[info exists ::env(RECOVER_BUFFERS)] ? $::env(RECOVER_BUFFERS) :
  {^(rebuffer|fanout|load_slew|max_cap|max_length|wire)\d+$}}]
set candidates {}
set seen [dict create buffers 0 sized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$inst isFixed]} continue
  set outputs [signal_iterms $inst output]
  set inputs [signal_iterms $inst input]
  if {[llength $outputs] != 1} continue
  set output [lindex $outputs 0]
  set setup [pin_value $output slack_max]
  set hold [pin_value $output slack_min]
  if {$setup eq "" || $hold eq ""} continue

  if {[regexp $repair_buffer $name] && [llength $inputs] == 1} {
    dict incr seen buffers
    # repair also names inverters this way, which only go out in pairs
    if {![regexp {^sg13g2_buf_} [$master getName]]} continue
    set input [lindex $inputs 0]
    set in_net [[lindex $inputs 0] getNet]
    set out_net [$output getNet]
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL" || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} continue
    # cells and nets that a step of the flow fixed, such as the reset tree's, stay as they are
    if {[$in_net isDoNotTouch] || [$out_net isDoNotTouch]} continue
    set held 0
    foreach net [list $in_net $out_net] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
          set held 1
        }
      }
    }
    if {$held} continue
    # the driver's other loads take the buffer's load too, so the driver's slack counts
    set driver_setup [pin_value $driver slack_max]
    if {$driver_setup eq "" || $driver_setup < $candidate_setup} continue
    if {[logic_loads $in_net] - 1 + [logic_loads $out_net] > $max_fanout} continue
    # a buffer that splits a long wire keeps the slew within its limit, so it stays
    if {$max_span > 0 && [pins_span [list $in_net $out_net]] > $max_span} continue
    set delay [expr {[pin_value $output arrival_max] - [pin_value $input arrival_max]}]
    set fast_delay [expr {[pin_value $output arrival_min] - [pin_value $input arrival_min]}]
    if {$setup < $candidate_setup || $hold - $fast_delay < $candidate_hold} continue
    # first-order cost: the driver takes the buffer's load through its own drive resistance
    set port [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] liberty_port]
    set resistance [get_property $port drive_resistance]
    with_output_to_variable text {report_net -digits 5 [get_nets [$out_net getName]]}
    if {![regexp {Total capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
      utl::error FLW 1329 "area recovery: no capacitance of [$out_net getName]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    set cost [expr {max(0.001, $resistance * $load - $delay)}]
    lappend candidates [list [expr {$cost / [cell_area $master]}] buffer $name ""]
    continue
  }

  # one drive step down, not below the synthesized cell
  if {![dict exists $synthesized $name]} continue
  set before [dict get $synthesized $name]
  set current [$master getName]
  if {[drive $current] <= [drive $before] || [drive $current] <= 1} continue
  dict incr seen sized
  if {$setup < $candidate_setup || $hold < $candidate_hold} continue
  set smaller ""
  for {set step [expr {[drive $current] - 1}]} {$step >= max(1, [drive $before])} {incr step -1} {
    set other [[ord::get_db] findMaster [regsub {_\d+$} $current _$step]]
    if {$other ne "NULL" && [$other getWidth] <= [$master getWidth]} {
      set smaller $other
      break
    }
  }
  if {$smaller eq ""} continue
  # delay bought by the larger size, timed by trying the smaller one
  replace_cell $inst [$smaller getName]
  set after [pin_value $output slack_max]
  replace_cell $inst $current
  if {$after eq ""} continue
  set saved [expr {[cell_area $master] - [cell_area $smaller]}]
  if {$saved <= 0} continue
  lappend candidates [list [expr {max(0.0001, $setup - $after) / $saved}] size $name [$smaller getName]]
}
set candidates [lsort -real -index 0 $candidates]
utl::info FLW 1330 [format "area recovery: %d repair buffers and %d cells larger than synthesized; %d candidates with\
  setup over %.2f ns and hold over %.2f ns" [dict get $seen buffers] [dict get $seen sized] [llength $candidates] \
  $candidate_setup $candidate_hold]

# Changes go in batches and are checked together; a batch that fails is undone and tried in halves,
# down to single changes, which are then dropped.
remove_fillers
global_route -start_incremental
set queue [list $candidates]
set estimated [dict create]
set rerouted [dict create]
set taken {}
set dropped 0
set batches 0
while {[llength $queue] > 0} {
  set group [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength $group] > $batch_size} {
    set queue [linsert $queue 0 [lrange $group 0 $batch_size-1] [lrange $group $batch_size end]]
    continue
  }
  set records {}
  set nets {}
  set batch_estimated $estimated
  foreach candidate $group {
    set record [apply_change $candidate]
    if {$record eq ""} continue
    lassign [record_nets $record] touched gone
    lappend records [list $candidate $record $touched]
    lappend nets {*}$touched
    foreach name $gone {
      dict set batch_estimated [string map {\\ {}} $name] 1
    }
  }
  if {[llength $records] == 0} continue
  incr batches
  update_parasitics $batch_estimated
  set failures [check_state "batch $batches" $nets]
  if {[llength $failures] == 0} {
    set estimated $batch_estimated
    foreach entry $records {
      lappend taken $entry
      foreach name [lindex $entry 2] {
        dict set rerouted $name 1
      }
    }
    continue
  }
  foreach entry [lreverse $records] {
    restore [lindex $entry 1]
  }
  update_parasitics $estimated
  if {[llength $group] == 1} {
    incr dropped
    utl::info FLW 1331 "area recovery: [lindex $group 0 2] kept: [join $failures {; }]"
  } else {
    set half [expr {[llength $group] / 2}]
    set queue [linsert $queue 0 [lrange $group 0 $half-1] [lrange $group $half end]]
  }
}
set removed [llength [lsearch -all -index {1 0} $taken buffer]]
set resized [llength [lsearch -all -index {1 0} $taken size]]
utl::info FLW 1332 "area recovery: $removed buffers removed, $resized cells stepped down, $dropped kept by the checks,\
  $batches batches timed"

# the changed nets are routed again, and the layout is filled and extracted anew
set block [ord::get_db_block]
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(RECOVER_DIR)/recover_congestion.rpt
set route_args [list -output_drc $::env(RECOVER_DIR)/recover_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set end_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set end_area [expr {$end_area + [cell_area [$inst getMaster]]}]
  }
}
set spef_files [routed_extract $::env(RECOVER_DIR) recover_end]
set end_failures [check_state end {}]

# one line a figure: name, before, after
set table [open $::env(RECOVER_DIR)/recover_area.tsv w]
puts $table "figure\tbefore\tafter"
puts $table [format "cell_area_um2\t%.1f\t%.1f" $start_area $end_area]
puts $table "buffers_removed\t0\t$removed"
puts $table "cells_stepped_down\t0\t$resized"
foreach label {slow_setup_wns_ns hold_wns_ns slew_violations cap_violations fanout_violations slew_share cap_share} \
    before $start_figures after $last_figures {
  puts $table [format "%s\t%.4g\t%.4g" $label $before $after]
}
close $table
set changes [open $::env(RECOVER_DIR)/recover_changes.tsv w]
puts $changes "instance\tchange\tfrom\tto\tns_per_um2"
foreach entry $taken {
  lassign $entry candidate record
  lassign $candidate key kind name target
  puts $changes [format "%s\t%s\t%s\t%s\t%.5f" $name [expr {$kind eq "size" ? "stepped down" : "removed"}] \
    [lindex $record 2] [expr {$kind eq "size" ? $target : "-"}] $key]
}
close $changes
utl::info FLW 1333 [format "area recovery: cell area %.1f to %.1f um2, slow setup WNS %.3f to %.3f ns, hold WNS\
  %.3f to %.3f ns" $start_area $end_area [lindex $start_figures 0] [lindex $last_figures 0] [lindex $start_figures 1] \
  [lindex $last_figures 1]]
if {[llength $end_failures] > 0} {
  utl::error FLW 1334 "area recovery: the rerouted layout misses: [join $end_failures {; }]"
}
