# design
set top lqg_slice
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set netlist $build_dir/synth/lqg_slice.v
set flow_dir $build_dir/flow
set flow_sdc constraints/func.sdc

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set gain_master RM_IHPSG13_1P_256x64_c2_bm_bist
set state_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_masters [list $bank_master $gain_master $state_master]
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set slow_libs $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the memories' views come from the build, with their load limit in the library's unit
foreach master $macro_masters { lappend slow_libs $build_dir/kit/${master}_slow_1p08V_125C.lib }
set rc_settings $platform/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set site CoreSite
set row_height 3.78
set site_width 0.48

# floorplan; bank k of the RTL has its index in the instance name
set bank_index_pattern {bank[^0-9]*([0-9]+)}
set target_utilization 0.62
# die width and height fixed at RTL freeze, from the computation below at 62%
set frozen_die {3301.92 2063.88}
set aspect_ratio 1.6
# ties, port buffers and repair, as measured at placement
set placement_growth 0.035
set core_margin 12.0
set column_count 4
# the south channel takes the width that the area leaves over the columns
set least_south_channel_width 120.0
set bank_gap 10.0
set centre_channel_height 160.0
set macro_halo 10.0
set macro_pin_halo 20.0
set memory_end_halo 30.0
# four rows in front of each memory's pins hold its read registers
set read_band_depth 15.12
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# pins
set side_pin_layer Metal3
set side_pin_pitch 1.68
set south_pin_layer Metal4

# power grid
set rail_width 0.44
set rail_stack_cuts 4
set top_strap_width 10.0
set top_strap_pitch 140.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set supply_pin_length 10.0

# scan
set scan_chain_count 16
set host_scan_chain 15
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# placement
# The core is 62% full with the memories, so only about 53% of the rows hold
# cells. At a target of 0.72 the multiplier groups of the lanes packed tight
# enough to overflow a global-route edge among them.
set place_density 0.66

# corners; the fast memory views come from the build like the slow ones
set fast_libs $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters { lappend fast_libs $build_dir/kit/${master}_fast_1p32V_m55C.lib }
set extraction_rules $platform/rcx_patterns.rules
# extraction as sign-off makes it: the technology LEF's resistance per cut,
# and the capacitance scaled for max RC at slow and min RC at fast
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_corner_scales {slow 1.12 fast 0.88}

# clock tree
set clock_ports {clk axi_clk}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.3
# memory clock pins on their own leaves of the tree (tree), or at the input
# of their read registers' clock gate (read_gate)
set memory_clock_tap tree
set clock_gate_cell sg13g2_slgcp_1
set insertion_target 2.6
# Sign-off's max-RC extraction puts the midpoint of the earliest and latest
# sink later than the placement estimate that sizes the chain, by 0.28 ns on
# clk and 0.04 ns on axi_clk in run 7; the clk tree has far more wire.
set insertion_offsets {clk 0.28 axi_clk 0.04}
# chain cells, coarse then fine, each with its delay at slow until measured
set delay_chain_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_2 0.12}
set delay_chain_offset 30.0
set delay_chain_pitch 8.0
set hold_margin 0.1
# options of setup repair after the clock tree, on global routes and in the ECO
set setup_repair_options {}

# global route; at 0.65 on Metal2 and 0.5 on Metal3 the centre channel
# overflows eastward over 1,000 tracks, so the reserve is cut to what routes
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.0 Metal5 0.0}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10
set global_route_setup_floor -0.1
set global_route_overflow_edges 0

# detailed route and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# eco
# On run 8 the flow read the worst fast hold 4.4 ps above sign-off, on the
# same endpoint and the same min-RC parasitics, so the ECO keeps 10 ps.
set eco_hold_margin 0.01

# a speed grade's own values
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
