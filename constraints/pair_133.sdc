# clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axi_clk -period 15.0 [get_ports axi_clk]

# functional mode: scan shift and the reset bypass are off in both copies
set_case_analysis 0 [get_ports {copy0_scan_en copy1_scan_en}]
set_case_analysis 0 [get_ports {copy0_test_mode copy1_test_mode}]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the 0.20 ns of pin-to-pin skew between clk and axi_clk, as in one copy
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 0.45 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.25 -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# port groups
set stream_inputs [get_ports {slope_in_* cmd_in_*}]
set stream_outputs [get_ports {slope_out_* cmd_out_*}]
set host_inputs {}
set host_outputs {}
set core_test_inputs {}
set core_test_outputs {}
set host_test_inputs {}
set host_test_outputs {}
foreach copy {copy0 copy1} {
    lappend host_inputs {*}[get_ports "${copy}_axi_rst_n ${copy}_axi_awvalid ${copy}_axi_awaddr* ${copy}_axi_wvalid ${copy}_axi_wdata* ${copy}_axi_wstrb* ${copy}_axi_bready ${copy}_axi_arvalid ${copy}_axi_araddr* ${copy}_axi_rready"]
    lappend host_outputs {*}[get_ports "${copy}_axi_awready ${copy}_axi_wready ${copy}_axi_bvalid ${copy}_axi_bresp* ${copy}_axi_arready ${copy}_axi_rvalid ${copy}_axi_rdata* ${copy}_axi_rresp*"]
    lappend core_test_inputs {*}[get_ports "${copy}_rst_n"]
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_test_inputs {*}[get_ports "${copy}_scan_in\[$chain\]"]
        lappend core_test_outputs {*}[get_ports "${copy}_scan_out\[$chain\]"]
    }
    lappend host_test_inputs {*}[get_ports "${copy}_scan_in\[15\]"]
    lappend host_test_outputs {*}[get_ports "${copy}_scan_out\[15\]"]
}
set_load 0.010 $stream_outputs
set_load 0.020 $host_outputs
set_load 0.010 [concat $core_test_outputs $host_test_outputs]

# Port delays count from the mean clock arrival at the copies' registers,
# which the caller gives in pair_clock_mean(CLOCK), in ns. Flat timing
# measures it and the timing from the views reuses it.
proc port_budget {clock delay inputs outputs} {
    set mean $::pair_clock_mean($clock)
    set_input_delay -clock $clock -max [expr {$delay + $mean}] $inputs
    set_input_delay -clock $clock -min $mean $inputs
    set_output_delay -clock $clock -max [expr {$delay - $mean}] $outputs
    set_output_delay -clock $clock -min [expr {-$mean}] $outputs
}

# stream ports at the row's neighbours
port_budget clk 2.8 $stream_inputs $stream_outputs

# host interconnect, its reset included
port_budget axi_clk 7.2 $host_inputs $host_outputs

# core reset and test ports
port_budget clk 2.8 $core_test_inputs $core_test_outputs
port_budget axi_clk 2.8 $host_test_inputs $host_test_outputs
