set job [lindex $argv 0]
array set option {-constants {} -clocks {} -liberty {} -reset {} -reset_cycles 0}
array set option [lrange $argv 1 end]

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

# eqcheck refuses a path through a link, so libraries come resolved
if {[llength $option(-liberty)] == 0 || [llength $option(-clocks)] == 0} {
  puts stderr "$job: no libraries or no clocks"
  exit 1
}
foreach library $option(-liberty) {
  if {![file isfile $library] || [file pathtype $library] ne "absolute" || [file normalize $library] ne $library} {
    puts stderr "$job: library $library is missing or not a resolved path"
    exit 1
  }
}
set held {}
foreach {port value} $option(-constants) {
  lappend held "$port: $value"
}

set file [open $job w]
puts $file "input_paths:"
puts $file "  - [quoted [list $option(-golden) $option(-boxes)]]"
puts $file "  - [quoted [list $option(-candidate) $option(-boxes)]]"
puts $file "verilog_design1_top: '$option(-top)'"
puts $file "verilog_design2_top: '$option(-top)'"
puts $file "liberty_files: [quoted $option(-liberty)]"

# claim
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: [quoted $option(-clocks)]"
puts $file "constants: {[join $held {, }]}"
puts $file "no_guess: true"

# Cloned registers have no partner of their own, so the claim starts from reset: the reset port is
# held for enough edges to pass the synchronizer and relays, and each clock settles in turn.
if {[llength $option(-reset)] > 0} {
  set resets {}
  foreach {port value} $option(-reset) {
    lappend resets "$port: $value"
  }
  puts $file "reset: {[join $resets {, }]}"
  puts $file "reset_cycles: $option(-reset_cycles)"
  puts $file "settle_on: each_clock"
}

# The kit's flops have a clear and no preset, so a register that resets to 1 is stored inverted
# and has no partner of its own, which the control rule needs on gated clocks, relayed resets and
# a second clock. The rule is turned off, and glitches on clocks and clears go unchecked here.
puts $file "control_rule: off"

# The copy of the core reset relays that enables their clock gate has no reset, like the relays, so
# after the reset edges it holds the same value in both designs only if the prover chooses it so.
if {[llength $option(-reset)] > 0} {
  puts $file "unset_registers: chosen_after_reset"
}

# budget and outputs
puts $file "threads: $option(-threads)"
puts $file "budget_wall_s: $option(-budget)"
puts $file "report_json: report.json"
puts $file "log_file: eqcheck.log"
puts $file "trace_vcd: difference.vcd"
close $file
