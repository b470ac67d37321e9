set cell $::env(CHECK_CELL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_NS)] ? $::env(CHECK_TOLERANCE_NS) : 0.005}]
set label "$cell $mode $corner"

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_REPORT} {
  if {![file readable $::env($name)]} {
    utl::error FLW 1104 "$label: cannot read $::env($name) ($name)"
  }
}

# sign-off's figures for this mode and corner
set handle [open $::env(CHECK_REPORT)]
set report [read $handle]
close $handle
set expected {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  set pattern [format {"%s": ([-+0-9.eE]+)[,\}]} $key]
  if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
    utl::error FLW 1105 "$label: $::env(CHECK_REPORT) gives no $key"
  }
  dict set expected $check $value
}

# the hand-off constraints must stand alone
set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
if {[regexp -line {^[ \t]*source\M.*$} $text line]} {
  utl::error FLW 1106 "$label: $::env(CHECK_SDC) sources another file: $line"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $cell
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Sign-off times recovery, removal and clock-gating checks beside setup and hold, on chip variation.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every driven net must have its extracted wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set pattern {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers}
if {![regexp $pattern $annotation -> listed drivers partly]} {
  utl::error FLW 1108 "$label: cannot read the parasitic annotation report"
}

# A driver whose net reaches nothing, such as a tile output that the top leaves open, has no wire to extract.
set names {}
foreach line [split $drivers \n] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $listed} {
  utl::error FLW 1108 "$label: $listed unannotated drivers counted, [llength $names] listed"
}
set bare {}
foreach name $names {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  if {[llength $net] == 0} {
    utl::error FLW 1110 "$label: no net found on the unannotated driver $name"
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] + $partly > 0} {
  utl::error FLW 1109 "$label: [llength $bare] nets without and $partly partly without extracted wires:\
    [lrange $bare 0 9]"
}

set measured [dict create setup [worst_slack -max] hold [worst_slack -min]]
report_checks -path_delay max -group_path_count 2 -digits 4
report_checks -path_delay min -group_path_count 2 -digits 4

set failed {}
foreach check {setup hold} {
  set own [dict get $measured $check]
  set theirs [dict get $expected $check]
  set difference [expr {$own - $theirs}]
  puts [format "handoff sdc %s %s: %+.4f ns, sign-off %+.4f ns, difference %+.4f ns" \
    $label $check $own $theirs $difference]
  if {abs($difference) > $tolerance} {
    lappend failed $check
  }
}
if {[llength $failed]} {
  utl::error FLW 1107 "$label: [join $failed { and }] differ from sign-off by more than $tolerance ns"
}
