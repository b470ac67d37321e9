# Speed grades. The flow's configuration and each sign-off configuration set PSE_CLK_PERIOD, and the
# 128 MHz part's period stands without it. The tile keeps about 1.8 ns from its clock to the ev_* pins
# at both, and the top's first merge stage takes what is left of the period.
set grades {
  7.8125 {event_output 5.8}
  7.1428 {event_output 5.1}
}
set clk_period 7.8125
if {[info exists ::env(PSE_CLK_PERIOD)]} {
  set clk_period $::env(PSE_CLK_PERIOD)
}
if {![dict exists $grades $clk_period]} {
  error "no speed grade has a clk period of $clk_period ns"
}
set grade [dict get $grades $clk_period]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load at the tile edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's tree reaches the tile's clk pin early by the tile's own insertion delay, so both sides of a
# boundary count from the same edge. The feeder register launches fd_* one period ahead across a channel
# of at most 30 um (about 1 ns of clock-to-output and wire at the slow corner), so the top keeps 2.5 ns.
set west_inputs [get_ports {fd_* cfg_* seed_*}]
set_input_delay {*}$outside -max 2.5 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# The tile output register feeds the top's first merge stage, which keeps the budget of the grade.
set east_outputs [get_ports ev_*]
set_output_delay {*}$outside -max [dict get $grade event_output] $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# south edge, from the top's relays and scan ports
set south_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3.9 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
