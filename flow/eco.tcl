source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# design
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc report_violations {stage} {
    foreach {corner kind side} {slow setup max slow hold min fast hold min} {
        set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
        puts [format "eco: %s, %s slack %.3f ns at %s" $stage $kind $slack $corner]
    }
    puts [format "eco: %s, %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# routed timing
read_corner_spefs $flow_dir/5_2_route
report_violations "routed"
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10

# cells and connections as routed
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_pins [$net getName] [net_pins $net]
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options

# A hold margin below zero keeps the repair from padding endpoints that
# already meet hold, so the margin goes into the hold uncertainty instead
# and cells go only where the corner's parasitics leave hold short of it.
set file [open constraints/common.sdc]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} [read $file] -> hold_uncertainty]} {
    error "eco: no hold uncertainty of all clocks in constraints/common.sdc"
}
close $file
set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
repair_timing -hold -hold_margin -0.001
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so the routed placement around them stays as it was.
set locked {}
set cells_added 0
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr cells_added
    } elseif {[dict get $routed_cells $name] ne [cell_state $inst]} {
        incr cells_changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set cells_removed [expr {[dict size $routed_cells] + $cells_added - [llength [$block getInsts]]}]
puts "eco: repair added $cells_added cells, changed $cells_changed and removed $cells_removed"

set nets_rerouted 0
file delete $flow_dir/5_3_eco_drc.rpt
set start [clock milliseconds]
if {$cells_added + $cells_changed + $cells_removed == 0} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    puts "eco: nothing to repair, the routed layout is written unchanged"

    # the routing is as the router left it, so its violations are counted again here
    drt::check_drc -output_file $flow_dir/5_3_eco_drc.rpt
} else {
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    # every net on a cell that moved or changed, and every net whose pins
    # changed, loses its wires and is routed again
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_state $inst]} {
            dict set moved $name 1
        }
    }
    puts "eco: [dict size $moved] cells placed or changed"
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]}]
        foreach term [$net getITerms] {
            if {$touched} break
            set touched [dict exists $moved [[$term getInst] getName]]
        }
        if {!$touched} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr nets_rerouted
    }
    puts "eco: $nets_rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -verbose 1
}
puts [format "eco: placement and routing took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
write_db $flow_dir/5_3_eco.odb
write_def $flow_dir/5_3_eco.def

# extracted timing
write_corner_spefs $flow_dir/5_3_eco
read_corner_spefs $flow_dir/5_3_eco
report_violations "after the eco"
stage_report $flow_dir/5_3_eco.rpt flow/eco.tcl
set file [open $flow_dir/5_3_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas]
set report [open $flow_dir/5_3_eco.rpt a]
puts $report "eco_cells_added $cells_added"
puts $report "eco_nets_rerouted $nets_rerouted"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10
