# Speed grades. The flow's configuration and each sign-off configuration set PSE_CLK_PERIOD, and the
# 128 MHz part's period stands without it. The other functional ports and the crossing bound follow the
# grade, while the east ports keep the pulse generators' fixed capture time.
set grades {
  7.8125 {core_port 3.9 crossing 7.8}
  7.1428 {core_port 3.6 crossing 7.1}
}
set clk_period 7.8125
if {[info exists ::env(PSE_CLK_PERIOD)]} {
  set clk_period $::env(PSE_CLK_PERIOD)
}
if {![dict exists $grades $clk_period]} {
  error "no speed grade has a clk period of $clk_period ns"
}
set grade [dict get $grades $clk_period]

# core and apb clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# east edge, pulse generators
set_output_delay {*}$core_edge -max 5.08 [get_ports drv_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports drv_*]
set_input_delay {*}$core_edge -max 5.08 [get_ports laser_trig]
set_input_delay {*}$core_edge -min 0.0 [get_ports laser_trig]

# west edge, loader stream
set_input_delay {*}$core_edge -max 3.5 [get_ports {ld_valid ld_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports ld_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ld_ready]

# west edge, apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# south edge, resets and scan (chains 18 and 19 shift on pclk)
# Both test pins stay low in the flow, as in use. The shift mode times scan_en as data, and the routed
# repair holds the chains and the scan_en tree in that mode. test_mode is static through a test and is
# held by case analysis in every mode, so it is never timed.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set core_inputs {rst_n scan_en test_mode}
set core_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_edge -max [dict get $grade core_port] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [dict get $grade core_port] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$apb_edge -max 3.9 [get_ports {presetn scan_in[18] scan_in[19]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {presetn scan_in[18] scan_in[19]}]
set_output_delay {*}$apb_edge -max 3.9 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[18] scan_out[19]}]

# clk and pclk are asynchronous, and every crossing ends on a pse_sync first stage or on a hold register
# that a handshake keeps still, so only the spread of each word is bounded, by one core period.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The core's reset synchronizer reaches the APB side's early view of the core's reset (u_cdc_command.
# u_early_sync) within 2 ns, so that an rst_n that ends before presetn has ended there before the APB
# logic's first edge: two clk periods, this path and the recovery time within one pclk period.
set_max_delay 2.0 -ignore_clock_latency -from [get_cells u_sync_core.q*] -to [get_cells u_cdc_command.u_early_sync.*]

# the synchronizers, not the timer, settle the crossings, so no hold check applies across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
