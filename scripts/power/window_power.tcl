foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# port drivers and loads of the mode, as sign-off's power session takes them; no clock is made, so the
# clock pins run at the simulated rate
set sdc [open $::env(POWER_MODE_SDC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set_cmd_units -time ns -capacitance pF -resistance kOhm
set ports 0
foreach line [split $text "\n"] {
  if {[regexp {^set_(load|drive|driving_cell|input_transition) .*\[get_ports } $line]} {
    eval $line
    incr ports
  }
}
puts "POWER port lines $ports"

# activity of every net's pins, from the simulation window
source $::env(POWER_ACTIVITY)
set annotated 0
set missing 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![info exists power_activity($name)]} {
    incr missing [llength $pins]
    continue
  }
  lassign $power_activity($name) density duty
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists power_activity($name)] && [get_property $port direction] eq "input"} {
    lassign $power_activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "POWER pins annotated $annotated missing $missing"

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "POWER duration_ns $power_duration_ns"
