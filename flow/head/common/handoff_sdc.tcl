foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints count the port delays from the mean clock arrival at the registers, which
# they take from sign-off's SDC procedures. On the built tree each delay is written against a register's
# clock pin at this corner, so the copy needs none of them.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)

set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
if {[regexp -line {^[ \t]*source\M.*$} $text line]} {
  utl::error FLW 1102 "$::env(HANDOFF_SDC) still sources another file: $line"
}
set references [regexp -all -- {-reference_pin} $text]
utl::info FLW 1103 "wrote $::env(HANDOFF_SDC), $references port delays against a register clock pin"
