set cell $::env(LIBCHECK_CELL)
set mode $::env(LIBCHECK_MODE)
set delay $::env(LIBCHECK_DELAY)
set label "$cell $mode $::env(LIBCHECK_CORNER)"
if {$delay ni {max min}} {
  utl::error FLW 1121 "$label: LIBCHECK_DELAY is $delay, not max or min"
}

foreach name {LIBCHECK_NETLIST LIBCHECK_SPEF LIBCHECK_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 1122 "$label: cannot read $::env($name) ($name)"
  }
}

foreach lef $::env(LIBCHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBCHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(LIBCHECK_NETLIST)
link_design $cell

# The views are written without the drive cell and the derates, so the boundary is timed the same way:
# every port switches in zero time and no delay is scaled.
set handle [open $::env(LIBCHECK_SDC)]
set text [read $handle]
close $handle
set constraints $::env(LIBCHECK_FIGURES).sdc
set target [open $constraints w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_input_transition)\M} $line]} {
    if {[string index $line end] eq "\\"} {
      utl::error FLW 1123 "$label: a dropped command goes on past its line: $line"
    }
    incr dropped
    continue
  }
  puts $target $line
}
close $target
if {[regexp -line {^[ \t]*source\M.*$} $text line]} {
  utl::error FLW 1124 "$label: $::env(LIBCHECK_SDC) sources another file: $line"
}
read_sdc $constraints
read_spef $::env(LIBCHECK_SPEF)

# sign-off's checks beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every net that reaches a second pin must have its extracted wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    listed drivers partly]} {
  utl::error FLW 1125 "$label: cannot read the parasitic annotation report"
}
set bare 0
foreach name [split $drivers \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr bare
  }
}
if {$bare + $partly > 0} {
  utl::error FLW 1126 "$label: $bare nets without and $partly partly without extracted wires"
}

set output [open $::env(LIBCHECK_FIGURES) w]
puts $output "cell\t$cell"
puts $output "mode\t$mode"
puts $output "corner\t$::env(LIBCHECK_CORNER)"
puts $output "delay\t$delay"
puts $output "dropped_lines\t$dropped"

# clock ports, each timed from a rising edge at the start of its period
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[lindex [$clock waveform] 0] != 0} {
    utl::error FLW 1127 "$label: clock $name does not rise at time 0"
  }
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
    puts $output "clock\t$name\t[get_full_name $port]"
  }
}

# Clock to output: the latest arrival at the slow corner or the earliest at the fast one, from each
# clock, with the port's own load. The view's load axis starts at the pin's internal load, so the load
# set here is what the view adds to it.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {([sta::port_ext_pin_cap $port $delay] + [sta::port_ext_wire_cap $port $delay]) * 1e12}]
  puts $output "load\t$name\t[format %.6f $load]"
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay $delay -from $clock -${edge}_to $port -group_path_count 1 \
        -unconstrained]
      foreach end $ends {
        puts $output [join [list output $name $edge [get_name $clock] \
          [format %.6f [expr {[$end data_arrival_time] * 1e9}]]] \t]
      }
    }
  }
}

# Input to register: setup margin at the slow corner, hold margin at the fast one, the worst over every
# register that the input reaches, counted from the input's own arrival, for each capture clock. Within
# one capture clock the worst slack of a path group is its worst margin, so a few ends a group are enough.
set skipped 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach clock [all_clocks] {
      set worst {}
      foreach end [find_timing_paths -path_delay $delay -${edge}_from $port -to $clock -group_path_count 4 \
          -endpoint_path_count 1] {
        if {![$end is_check]} {
          incr skipped
          continue
        }
        set data [expr {[$end data_arrival_time] - [sta::Path_arrival [sta::Path_start_path [$end path]]]}]
        if {$delay eq "max"} {
          set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst ne ""} {
        puts $output [join [list [expr {$delay eq "max" ? "setup" : "hold"}] $name $edge [get_name $clock] \
          [format %.6f [expr {$worst * 1e9}]]] \t]
      }
    }
  }
}
puts $output "ends_not_checks\t$skipped"
puts $output "end"
close $output
utl::info FLW 1129 "$label: wrote $::env(LIBCHECK_FIGURES)"
