source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Each route rewrites the congestion report, which lists every gcell edge
# over its adjusted capacity.
proc check_overflow {path} {
    set edges 0
    if {[file exists $path]} {
        set file [open $path]
        set edges [regexp -all {violation type:} [read $file]]
        close $file
    }
    puts "global_route: $edges gcell edges over their adjusted capacity"
    if {$edges > $::global_route_overflow_edges} { error "global_route: $edges gcell edges overflow, see $path" }
    return $edges
}
set congestion_report $flow_dir/5_1_grt_congestion.rpt
file delete $congestion_report
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $congestion_report -verbose
check_overflow $congestion_report

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "global_route: hold repair added $hold_cells cells"
detailed_placement
file delete $congestion_report
global_route -end_incremental
set overflow_edges [check_overflow $congestion_report]

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement
estimate_parasitics -global_routing

# reports
stage_report $flow_dir/5_1_grt.rpt flow/global_route.tcl
set report [open $flow_dir/5_1_grt.rpt a]
puts $report "hold_cells $hold_cells"
puts $report "overflow_edges $overflow_edges"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3

# Detailed routing starts only from a layout that meets timing within
# global_route_setup_floor at the slow corner, so nothing is saved otherwise.
set setup_slack [expr {1e9 * [sta::worst_slack_scene [lindex [sta::scenes] 0] max]}]
if {$setup_slack < $global_route_setup_floor} {
    error [format "global_route: setup slack %.3f ns at slow, under %.3f ns" $setup_slack $global_route_setup_floor]
}
write_db $flow_dir/5_1_grt.odb
write_guides $flow_dir/5_1_grt.guide
