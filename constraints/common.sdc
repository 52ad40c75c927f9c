# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and axi_clk reach their pins through separate branches on the chip, one
# of them through the divider, so paths between the two domains also carry the
# 0.20 ns of pin-to-pin skew that the integration notes allow
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 0.45 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.25 -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The memories' Liberty writes the load limit of the read data in farads in a
# library of picofarads (6.4e-14). Their delay tables end at 0.064 pF, which
# is the limit held here.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]

# port groups
set stream_inputs [get_ports {slope_in_* cmd_in_*}]
set stream_outputs [get_ports {slope_out_* cmd_out_*}]
set host_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set host_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# chain 15 holds the axi_clk registers and chains 0 to 14 the clk registers
set core_test_inputs [get_ports {rst_n test_mode scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set host_test_inputs [get_ports {scan_in[15]}]
set host_test_outputs [get_ports {scan_out[15]}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock delay inputs outputs} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
}
