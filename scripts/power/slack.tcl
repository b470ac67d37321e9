foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)

# the sign-off SDC is written in these units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SLACK_SDC)

# worst setup slack through each cell's outputs, in ns
set table [open $::env(SLACK_TABLE) w]
puts $table "instance\tcell\tslack_ns"
set least ""
foreach inst [get_cells *] {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { set worst none } elseif {$least eq "" || $worst < $least} { set least $worst }
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$worst"
}
close $table
puts "SLACK worst $least"
