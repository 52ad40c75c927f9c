# clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axi_clk -period 15.0 [get_ports axi_clk]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# loads
set_load 0.010 $stream_outputs
set_load 0.020 $host_outputs
set_load 0.010 [concat $core_test_outputs $host_test_outputs]

# abutted neighbours
port_budget clk 2.8 $stream_inputs $stream_outputs

# host interconnect, its reset included
port_budget axi_clk 7.2 $host_inputs $host_outputs

# core reset and test ports, the reset timed for recovery and removal
port_budget clk 2.8 $core_test_inputs $core_test_outputs
port_budget axi_clk 2.8 $host_test_inputs $host_test_outputs
