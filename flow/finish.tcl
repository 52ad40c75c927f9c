source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
unset_case_analysis [get_ports scan_en]

# Fillers only: the kit's decap cells break its Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# extracted timing
write_corner_spefs $flow_dir/6_final
read_corner_spefs $flow_dir/6_final
stage_report $flow_dir/6_final.rpt flow/finish.tcl
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10
