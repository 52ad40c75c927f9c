source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# The flow times the resets with test_mode at 0, so it never sees the reset
# pins' bypass in test mode, where rst_n reaches the AXI ready flags through
# the host reset's multiplexer, timed against clk and captured on axi_clk.
# In release 2.1 the spare flops and gates along the host band deepen the
# axi_clk tree, so those flags are clocked later at fast and their removal
# fell short (run K6). This stage times the test-mode constraints at fast on
# the final layout and puts a delay cell in front of every reset pin whose
# removal is short of the margin, then routes the touched nets again.
set start_db $::env(RESET_START)
set stem $flow_dir/6_1_reset
set test_sdc constraints/test.sdc
set removal_margin 0.1
set delay_cell sg13g2_dlygate4sd3_1

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $start_db
set ::clock_tree_built 1
read_sdc $test_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
read_corner_spefs [file rootname $start_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# reset pins with short removal at fast
proc short_reset_pins {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::removal_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
        lappend pins [list [get_full_name $pin] [get_property $path slack]]
    }
    return $pins
}
set short [short_reset_pins]
foreach entry $short {
    puts [format "reset_removal: %s removal %.3f ns at fast" {*}$entry]
}

# cells and connections before the change
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}

global_route -start_incremental
remove_fillers
set delays {}
foreach entry $short {
    set pin [get_pins [lindex $entry 0]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    lappend delays [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name reset_delay -net_name reset_delay \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
}
puts "reset_removal: [llength $delays] delay cells"

# new cells legalized with the rest locked, fillers again, and every net of
# a new or moved cell routed again
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_placement
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_state $inst]} {
        dict set moved $name 1
    }
}
set nets_rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach term [$net getITerms] {
        if {![dict exists $moved [[$term getInst] getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr nets_rerouted
        break
    }
}
puts "reset_removal: [dict size $moved] cells placed, $nets_rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc ${stem}_drc.rpt -verbose 1
write_db $stem.odb
write_def $stem.def

# extracted timing in both modes
write_corner_spefs $stem
read_corner_spefs $stem
foreach entry [short_reset_pins] {
    puts [format "reset_removal: after, %s removal %.3f ns at fast" {*}$entry]
}
foreach {corner side} {fast min slow min slow max} {
    puts [format "reset_removal: test mode, worst %s slack %.3f ns at %s" $side \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}] $corner]
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
stage_report $stem.rpt flow/reset_removal.tcl
set file [open ${stem}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set report [open $stem.rpt a]
puts $report "reset_delay_cells [llength $delays]"
puts $report "eco_nets_rerouted $nets_rerouted"
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas]"
close $report
