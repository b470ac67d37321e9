# tester clocks, one on each clock port
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en is left free, so it is timed as data with the budgets below: the tester switches it between
# shift and capture, and the scan muxes and clock gates take both values
# test_mode high takes every reset from its port and holds the SRAMs disabled
set_case_analysis 1 [get_ports test_mode]

# drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# tester budgets, half the period on every port (apb side and chains 18 and 19 on pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[18] scan_in[19]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[18] scan_out[19]}]
set core_inputs {rst_n scan_en test_mode laser_trig ld_valid ld_data*}
set core_outputs {ld_ready drv_*}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# In shift the tester drives clk and pclk as one clock on two pins, so paths between them are timed as
# one clock's. A capture pulses one clock at a time, so no hold check applies between the two clocks'
# registers. scan_en and rst_n keep theirs into both.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
