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

# With memory_clock_tap set to read_gate, each memory's clock pin moves from
# its own leaf of the tree to the input of the clock gate of its read-data
# registers. Memory and registers then share the tree down to that gate, so
# on-chip variation acts on the gate and its subtree alone. Buffers in front
# of the memory's clock pin then cut its lead on the registers to the target.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}
proc read_registers {memory} {
    set registers {}
    foreach term [$memory getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
        }
    }
    if {![llength $registers]} { error "cts: no register takes the read data of [$memory getName]" }
    lsort -unique $registers
}
proc read_gate_of {registers} {
    set counts {}
    foreach register $registers {
        set driver [driver_of [[$register findITerm CLK] getNet]]
        while {$driver ne "" && [[[$driver getInst] getMaster] getName] ne $::clock_gate_cell} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} { set driver ""; break }
            set driver [driver_of [$input getNet]]
        }
        if {$driver ne ""} { dict incr counts [[$driver getInst] getName] }
    }
    if {![dict size $counts]} { error "cts: no clock gate clocks the read registers" }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}
proc clock_latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc memory_lead {memory registers} {
    set latencies [lmap register $registers { clock_latency [get_pins [$register getName]/CLK] }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    expr {$mean - [clock_latency [get_pins [$memory getName]/A_CLK]]}
}
if {$memory_clock_tap eq "read_gate"} {
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend memories $inst }
    }
    foreach memory $memories {
        set name [$memory getName]
        set registers [read_registers $memory]
        set gate [$block findInst [read_gate_of $registers]]
        set clock_pin [$memory findITerm A_CLK]
        set leaf [driver_of [$clock_pin getNet]]
        $clock_pin disconnect
        $clock_pin connect [[$gate findITerm CLK] getNet]
        if {$leaf ne "" && [llength [[$leaf getNet] getITerms]] == 1} {
            set net [$leaf getNet]
            odb::dbInst_destroy [$leaf getInst]
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
        set lead [memory_lead $memory $registers]
        set moved_lead $lead
        set box [$clock_pin getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set step $memory_clock_step
        set delays {}
        while {$lead - $memory_clock_lead >= 0.5 * $step && [llength $delays] < 10} {
            lappend delays [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/A_CLK] \
                -buffer_name clock_delay -net_name clock_delay -location $location]
            estimate_parasitics -placement
            set before $lead
            set lead [memory_lead $memory $registers]
            set step [expr {$before - $lead}]
        }
        foreach inst $delays {
            set_dont_touch $inst
            set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
        puts [format "cts: %s clocked at the input of %s, lead %.3f ns, %d buffers, lead %.3f ns at slow against %.3f" \
            $name [$gate getName] $moved_lead [llength $delays] $lead $memory_clock_lead]
    }
}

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
repair_timing -setup {*}$setup_repair_options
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
