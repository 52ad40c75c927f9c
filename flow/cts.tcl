source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/3_place.odb
read_sdc $flow_sdc
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# Each clock gets a chain at its pin, in the south channel, between the pin
# and the root buffer: delay cells while a whole one fits under the target,
# then buffers to within half a buffer of it. The chain centres the earliest
# and latest sink at slow in the window, less the clock's offset between this
# estimate and sign-off's extraction.
proc sink_midpoint {clock} {
    set latencies [clock_sink_latencies $clock slow]
    expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2.0}
}
foreach clock $clock_ports {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin yMax] / double($dbu) + $delay_chain_offset}]
    set target [expr {$insertion_target - [dict get $insertion_offsets $clock]}]
    set chain {}
    set midpoint [sink_midpoint $clock]
    set tree_midpoint $midpoint
    foreach {cell step} $delay_chain_cells {
        set limit [expr {$cell eq [lindex $delay_chain_cells 0] ? 1.0 : 0.5}]
        while {$target - $midpoint >= $limit * $step} {
            set location [list $x [expr {$y + [llength $chain] * $delay_chain_pitch}]]
            lappend chain [insert_buffer -buffer_cell $cell -net $clock \
                -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location]
            estimate_parasitics -placement
            set before $midpoint
            set midpoint [sink_midpoint $clock]
            set step [expr {$midpoint - $before}]
        }
    }
    puts [format "cts: %s tree %.3f ns, chain of %d cells, midpoint %.3f ns at slow against %.3f" \
        $clock $tree_midpoint [llength $chain] $midpoint $target]
    foreach inst $chain {
        set_dont_touch $inst
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
}
detailed_placement

# port budgets follow the trees
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency

# repair at both corners; the memories' input hold needs the margin
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement
estimate_parasitics -placement

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

# reports
stage_report $flow_dir/4_cts.rpt flow/cts.tcl
set report [open $flow_dir/4_cts.rpt a]
puts $report "hold_cells $hold_cells"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
