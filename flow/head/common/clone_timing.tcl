set clone_procs_only 1
source [file join $::env(PSE_FLOW) common clone_registers.tcl]
set clone_procs_only 0

foreach name {CLONE_SLACK_MARGIN CLONE_SPREAD} {
  if {![info exists ::env($name)]} {
    utl::error FLW 938 "cloning from placed timing needs $name"
  }
}
set margin $::env(CLONE_SLACK_MARGIN)
set least_spread $::env(CLONE_SPREAD)

estimate_parasitics -placement
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]

# Launch slack below the margin, loads spread wider than the limit around the register, and an input
# path that is not near-critical itself, because the copy adds a pin and a wire to it. Loads that lie
# away to one side gain from a move of the register, not from a copy. An output that repair has
# buffered is left alone, because the copies would drive their loads through new minimum inverters.
set selected {}
set near 0
set spread_out 0
set around 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [register_output $inst]
  if {$output eq "" || [$inst isFixed] || [[$output getNet] isDoNotTouch]} {
    continue
  }
  set slack [launch_slack $inst $output]
  if {$slack >= $margin} {
    continue
  }
  set leaves {}
  set cells {}
  set ports 0
  walk_tree [$output getNet] 0 leaves cells ports
  set loads [lmap leaf $leaves {
    if {[[[lindex $leaf 0] getMTerm] getName] eq "SCD"} continue
    set leaf
  }]
  incr near
  if {$ports > 0 || [llength $loads] < 2 || [spread $loads] < $least_spread} {
    continue
  }
  incr spread_out
  if {![inside_box $inst $loads]} {
    continue
  }
  incr around
  if {[llength $cells] > 0} {
    continue
  }
  set data [get_pins -quiet "[$inst getName]/D"]
  if {[llength $data] == 0} {
    continue
  }
  set input_slack [get_property $data slack_max]
  if {[string is double -strict $input_slack] && $input_slack < $margin} {
    continue
  }
  lappend selected [list $inst $output $leaves $cells $slack [spread $loads]]
}

# one copy each, the loads halved across the wider side of their box
set cloned {}
foreach register $selected {
  lassign $register original output leaves cells slack spread
  set sizes [split_register $original $output $leaves $cells 2 1]
  lappend cloned [list $original $output $slack [llength $leaves] $spread $sizes]
}
utl::info FLW 939 "[llength $cloned] registers cloned from placed timing: $near launch under $margin ns,\
  $spread_out of them with loads spread over $least_spread um, $around with the loads around the register"

if {[llength $cloned] > 0} {
  detailed_placement
  optimize_mirroring
  utl::info FLW 940 "placement violations after cloning: [check_placement -verbose]"
  estimate_parasitics -placement
}
set wns_after [worst_slack -max]
set tns_after [total_negative_slack -max]
utl::info FLW 941 [format "placed setup WNS %.3f to %.3f ns, TNS %.3f to %.3f ns" \
  $wns_before $wns_after $tns_before $tns_after]

# The slack after is the worst over the register and its copy.
set records {}
foreach register $cloned {
  lassign $register original output slack loads spread sizes
  set after [launch_slack $original $output]
  foreach size [lrange $sizes 1 end] {
    set copy [[ord::get_db_block] findInst [lindex $size 0]]
    set after [expr {min($after, [launch_slack $copy [register_output $copy]])}]
  }
  set record [list cloned timing [$original getName] [format %.3f $slack] [format %.3f $after] $loads \
    [format %.1f $spread]]
  foreach size $sizes {
    lappend record {*}$size
  }
  lappend records $record
}
lappend records [list placed_wns [format %.3f $wns_before] [format %.3f $wns_after]]
lappend records [list placed_tns [format %.3f $tns_before] [format %.3f $tns_after]]
write_clone_log $::env(RESULTS_DIR)/clones_timing.tsv timing $records
