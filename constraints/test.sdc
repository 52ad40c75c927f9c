# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# The tester holds test_mode high for a whole test, shift and capture alike,
# and only then are the reset synchronizers bypassed, so it is a constant
# here. scan_en is timed from its pin: shift, capture and the scan enable tree
# to every scan flop and clock gate are one mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# loads
set_load 0.020 [all_outputs]

# every port, scan_en and both resets included
port_budget clk 16.0 [concat $stream_inputs $core_test_inputs] [concat $stream_outputs $core_test_outputs]
port_budget axi_clk 16.0 [concat $host_inputs $host_test_inputs] [concat $host_outputs $host_test_outputs]
