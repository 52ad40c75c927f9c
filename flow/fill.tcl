source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# release 1.1 as routed, timed on its own parasitics
set fill_dir $::env(FILL_DIR)
set start_db $::env(FILL_START)
source [file join [file dirname [info script]] corners.tcl]
read_db $start_db
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
unset_case_analysis [get_ports scan_en]
read_corner_spefs [file rootname $start_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# The extraction counts fill as grounded metal. Fill on the same layer as
# the clock tree and the slowest nets, or on the layer above them, put 0.14 ns
# on the clk insertion delay and took 0.22 ns of setup slack, so those wires
# get a keep-out on both layers.
set wire_keepout 1.0
set critical_slack 0.5
set critical [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $critical_slack} continue
    set net [get_nets -of_objects $pin]
    if {$net ne ""} { dict set critical [sta::sta_to_db_net $net] 1 }
}

# Keep-outs are drawn on a scratch supply net that the fill steers around,
# and the net is deleted once the fill is in.
set keepout_net [odb::dbNet_create $block fill_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
proc keep_out {layer box margin} {
    set reach [expr {round($margin * $::dbu)}]
    odb::dbSBox_create $::keepout_wire $layer [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] NONE
}

# pins on their own layer
set pin_keepout 3.0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            keep_out [$box getTechLayer] $box $pin_keepout
        }
    }
}

# clock and critical wires
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set kept_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $critical $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr kept_nets
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        foreach layer [list [$shape getTechLayer] [$tech findRoutingLayer [expr {$level + 1}]]] {
            if {$layer ne "NULL"} { keep_out $layer $shape $wire_keepout }
        }
    }
}
puts "fill: keep-outs around $kept_nets clock and critical nets ([dict size $critical] with setup slack under $critical_slack ns)"

# Fill stays 3 um inside every die edge, the largest fill spacing of the
# kit (TopMetal1), so that an abutted copy's pins, wires and fill stay clear.
set die_edge_keepout 3.0
set die [$block getDieArea]
set fill_area [lmap {value sign} [list [$die xMin] 1 [$die yMin] 1 [$die xMax] -1 [$die yMax] -1] {
    expr {double($value) / $dbu + $sign * $die_edge_keepout}
}]
set start [clock milliseconds]
density_fill -rules [file join [file dirname [info script]] fill_rules.json] -area $fill_area
set fill_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
odb::dbNet_destroy $keepout_net

set counts [dict create]
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
puts "fill: [llength [$block getFills]] shapes in $fill_seconds s"
write_db $fill_dir/6_final.odb
write_def $fill_dir/6_final.def

# router rules with the fill in place
drt::check_drc -output_file $fill_dir/6_final_drc.rpt
set file [open $fill_dir/6_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# antennas, which fill leaves as they were
set antennas [check_antennas]

# extracted timing with the fill
write_corner_spefs $fill_dir/6_final
read_corner_spefs $fill_dir/6_final
stage_report $fill_dir/6_final.rpt flow/fill.tcl
set report [open $fill_dir/6_final.rpt a]
dict for {layer count} $counts {
    puts $report "fill_shapes_$layer $count"
}
puts $report "fill_kept_nets $kept_nets"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10
