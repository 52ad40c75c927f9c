source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/5_1_grt.odb
read_guides $flow_dir/5_1_grt.guide
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# detailed route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -verbose 1
write_db $flow_dir/5_2_route.odb
write_def $flow_dir/5_2_route.def

# extracted timing
write_corner_spefs $flow_dir/5_2_route
read_corner_spefs $flow_dir/5_2_route
stage_report $flow_dir/5_2_route.rpt flow/route.tcl
set file [open $flow_dir/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas]
set report [open $flow_dir/5_2_route.rpt a]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
