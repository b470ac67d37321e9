foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# sign-off's port loads and its own activity of every pin
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc total_power {} {
  set sum 0.0
  foreach inst [sta::network_leaf_instances] {
    set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $sum
}
puts [format "GATES signoff_mw %.4f" [expr {[total_power] * 1e3}]]

# Every pin below a gate, through the tree's buffers and inverters, takes the activity of the gate's
# clock input. The gates themselves stay, so their own cells are still counted.
set list [open $::env(POWER_GATES)]
set gates [split [string trim [read $list]] "\n"]
close $list
set opened 0
set pins_set 0
foreach gate $gates {
  if {$gate eq ""} { continue }
  set input [get_pins $gate/CLK]
  set key [string map {\\ {}} [get_full_name $input]]
  set key [string map {/ .} $key]
  if {![info exists ::so::activity($key)]} {
    puts "GATES no activity on $key"
    exit 1
  }
  lassign $::so::activity($key) density duty
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
      incr pins_set
      if {[get_property $pin direction] ne "input"} { continue }
      set inst [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [get_property $inst ref_name]]} {
        foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          lappend nets [get_nets -of_objects $out]
        }
      }
    }
  }
  incr opened
}
puts "GATES opened $opened pins $pins_set"

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set sum [expr {$sum + [lindex $values 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts [format "GATES open_mw %.4f" [expr {$sum * 1e3}]]
