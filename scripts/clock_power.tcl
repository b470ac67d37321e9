# A quick comparison of clock trees between layouts of one level: the power report's groups at the
# typical corner on placement-estimated wires, with only the clocks defined, so that the clock group is
# the tree's cells and wires toggling at the clock rate and the other groups take the timer's default
# activity. It is no workload figure (sign-off's power check gives those); it ranks trees built from the
# same netlist. Inputs: CLOCK_POWER_ODB, CLOCK_POWER_LIBS (typical Liberty files), CLOCK_POWER_PERIOD
# (clk in ns; pclk is 20 ns) and PLATFORM_DIR. Prints the report and the tree's cells by master.
foreach name {CLOCK_POWER_ODB CLOCK_POWER_LIBS CLOCK_POWER_PERIOD PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "clock power: $name is not set"
  }
}
foreach library $::env(CLOCK_POWER_LIBS) {
  if {![file readable $library]} {
    utl::error FLW 991 "clock power: cannot read $library"
  }
  read_liberty $library
}
read_db $::env(CLOCK_POWER_ODB)
create_clock -name clk -period $::env(CLOCK_POWER_PERIOD) [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_power

# the tree's cells, as the tree builder and the flow's trim and balance name them
set masters [dict create]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 992 "clock power: no clock tree cells in $::env(CLOCK_POWER_ODB)"
}
puts "clock tree cells $count"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-16s %5d" $master [dict get $masters $master]]
}
