source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# release 1.0 as routed and filled, and the patch of release 1.1
set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $patch_file

# start state: every cell's place and every net's pins
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# start cells stay locked through every placement and repair of the session
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $fill_cells} {
        $inst setPlacementStatus LOCKED
    }
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
global_route -start_incremental

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} { lappend loads $iterm }
    }
    return $loads
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc layout_net {name} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} { return [$port getNet] }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco1: net $name of the patch is not in the layout" }
    return $net
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# the nets that repeat a signal through buffers, the signal's own net first;
# buffers and delay cells are looked through
proc repeated_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [loads_of [lindex $found $index]] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $found} { lappend found $output }
        }
    }
    return $found
}

# the ends of such a tree: nets that feed no buffer of it, so a new load
# never slows the trunk that the tree's far ends wait for, and never the
# port's own net, whose short path would break hold
proc leaf_nets {nets} {
    set leaves {}
    foreach net $nets {
        set trunk 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            if {[[$inst findITerm X] getNet] in $nets} {
                set trunk 1
                break
            }
        }
        if {!$trunk && (![llength [$net getBTerms]] || [llength $nets] == 1)} { lappend leaves $net }
    }
    if {![llength $leaves]} { return $nets }
    return $leaves
}

# the net among candidates whose driver lies nearest to a point and that has
# room for one more load under the library's fanout limit
set fanout_limit 8
proc nearest_with_room {nets x y} {
    set best NULL
    set best_distance 1e30
    foreach net $nets {
        if {[llength [loads_of $net]] >= $::fanout_limit} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set port [lindex [$net getBTerms] 0]
            set box [$port getBBox]
            set point [list [$box xMin] [$box yMin]]
        } else {
            set point [centre [$driver getInst]]
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# routing of every net whose pins changed or whose cells are new
proc pin_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [net_pins $net]
    }
    return $state
}
proc cell_states {} {
    set state [dict create]
    foreach inst [$::block getInsts] { dict set state [$inst getName] [cell_state $inst] }
    return $state
}
proc reroute {before before_cells drc_report} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {!$same} break
            set inst [$iterm getInst]
            set same [expr {[dict exists $before_cells [$inst getName]] && [dict get $before_cells [$inst getName]] eq [cell_state $inst]}]
        }
        if {$same} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set ::rerouted $name 1
        incr count
    }
    puts "eco1: $count nets to route"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    return $count
}

# fill back where no new cell stands, and new fill in what is left
proc restore_fill {fillers prefix} {
    set taken [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    set dropped {}
    foreach filler $fillers {
        lassign $filler name master x y orient
        set cell_master [$::db findMaster $master]
        set right [expr {$x + [$cell_master getWidth]}]
        set clash 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set clash 1
                    break
                }
            }
        }
        if {$clash} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $::block $cell_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    filler_placement -prefix $prefix $::fill_cells
    puts "eco1: $kept fill cells back in place, [llength $dropped] under new cells"
    return $dropped
}

# fill out, every start cell locked while the new ones are legalized
proc open_fill {} {
    set fillers {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::fill_cells} continue
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    return $fillers
}
proc legalize {} {
    detailed_placement
    check_placement
}

# A signal whose every copy is full gets one more: a new buffer on the
# nearest copy takes over that copy's load nearest the new cell, and has room
# for the new loads.
proc nearest_net {nets x y} {
    set saved $::fanout_limit
    set ::fanout_limit 1000000
    set net [nearest_with_room $nets $x $y]
    set ::fanout_limit $saved
    return $net
}
set split_count 0
proc split_copy {signal_name x y} {
    set leaf [nearest_net [dict get $::repeats $signal_name] $x $y]
    if {$leaf eq "NULL"} { error "eco1: no net of $signal_name to split" }
    # the load that moves: a new cell's before a flop's, and a clock gate's never
    set best NULL
    set best_cost 1e30
    foreach iterm [loads_of $leaf] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} continue
        lassign [centre $inst] lx ly
        set cost [expr {abs($lx - $x) + abs($ly - $y)}]
        if {[dict exists $::start_cells [$inst getName]]} {
            set cost [expr {$cost + ($master in $::scan_masters ? 1e8 : 1e9)}]
        }
        if {$cost < $best_cost} {
            set best $iterm
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} { error "eco1: every load of [$leaf getName] is a clock gate" }
    set name eco1_split_[incr ::split_count]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $best disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $output
    $best connect $output
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    dict lappend ::repeats $signal_name $output
    puts "eco1: $name takes [[$best getInst] getName]/[[$best getMTerm] getName] off [$leaf getName]"
    return $output
}

# new nets, then new cells at no place yet
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [$::block findNet $name]
        if {$net ne "NULL"} { error "eco1: new net $name is already in the layout" }
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
}
set new_cells {}
set connections [dict create]
foreach {name master pins} [concat $patch_cells $patch_registers] {
    if {[dict exists $scan_flops $master]} { set master [dict get $scan_flops $master] }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco1: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco1: cell $name is already in the layout" }

    # brackets escaped, as the start's names have them from its DEF
    set inst [odb::dbInst_create $block $cell_master [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    dict set connections [$inst getName] $pins
}
puts "eco1: [llength $new_cells] cells created, [expr {[llength $patch_registers] / 3}] of them registers"

# first places: each new cell at the mean of the start cells on its nets,
# repeated so that cells fed only by new cells follow their neighbours
set members [dict create]
foreach inst $new_cells {
    foreach {pin net_name} [dict get $connections [$inst getName]] {
        if {[string match eco1_* $net_name]} { dict lappend members $net_name [$inst getName] }
    }
}
set endpoint_points [dict create]
foreach {endpoint pin net_name} $patch_endpoints {
    dict lappend endpoint_points $net_name [centre [$block findInst $endpoint]]
}
set fixed_points [dict create]
foreach inst $new_cells {
    set points {}
    foreach {pin net_name} [dict get $connections [$inst getName]] {
        if {[string match eco1_* $net_name]} {
            if {[dict exists $endpoint_points $net_name]} { lappend points {*}[dict get $endpoint_points $net_name] }
            continue
        }
        if {$net_name in $clock_ports} continue
        set driver [driver_of [layout_net $net_name]]
        if {$driver ne "NULL"} { lappend points [centre [$driver getInst]] }
    }
    dict set fixed_points [$inst getName] $points
}
set places [dict create]
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        set points [dict get $fixed_points $name]
        foreach {pin net_name} [dict get $connections $name] {
            if {![dict exists $members $net_name]} continue
            foreach other [dict get $members $net_name] {
                if {$other ne $name && [dict exists $places $other]} { lappend points [dict get $places $other] }
            }
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set places $name [list $x $y]
    }
}
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} { error "eco1: no place found for [$inst getName]" }
}

# first legal places of the new cells, with the start's fill taken out
set fillers [open_fill]
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize

# connections; a signal of the start joins the copy of its net through the
# flow's buffers that lies nearest and has room, so no start net passes the
# fanout limit and no start buffer changes
proc clock_port_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list gated $inverted]
        }
    }
    return {none 0}
}
set scan_masters [dict values $scan_flops]
set clock_leaves {}
set clock_of_net [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $new_cells} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net [$net getName]]} {
        dict set clock_of_net [$net getName] [clock_port_of $net]
        if {[dict get $clock_of_net [$net getName]] eq {clk 0}} { lappend clock_leaves $net }
    }
}
puts "eco1: [llength $clock_leaves] leaf nets of clk hold its ungated flops"

# A new flop takes the leaf of clk with room whose sinks lie nearest, and
# moves to the middle of those sinks, so that the leaf's wire stays short
# and its other sinks keep their clock arrival.
proc sink_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc clock_leaf {inst x y} {
    set best NULL
    set best_distance 1e30
    foreach net $::clock_leaves {
        if {[llength [loads_of $net]] >= $::fanout_limit} continue
        lassign [sink_centre $net] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set point [list $cx $cy]
        }
    }
    if {$best eq "NULL"} { error "eco1: no leaf of clk has room for [$inst getName]" }
    set master [$inst getMaster]
    lassign $point cx cy
    $inst setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    puts [format "eco1: %s on %s, moved %.0f um to its sinks" [$inst getName] [$best getName] [expr {$best_distance / double($::dbu)}]]
    return $best
}

set repeats [dict create]
set joined {}
set crowded 0
proc join_signal {iterm net_name} {
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    if {$net_name eq "clk"} {
        set net [clock_leaf $inst $x $y]
    } else {
        set net [layout_net $net_name]
        if {![dict exists $::repeats $net_name]} { dict set ::repeats $net_name [leaf_nets [repeated_nets $net]] }
        set net [nearest_with_room [dict get $::repeats $net_name] $x $y]
        if {$net eq "NULL"} {
            set net [split_copy $net_name $x $y]
            incr ::crowded
        }
    }
    $iterm connect $net
    lappend ::joined $net
}
foreach inst $new_cells {
    foreach {pin net_name} [dict get $connections [$inst getName]] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
        if {[string match eco1_* $net_name]} {
            $iterm connect [new_net $net_name]
        } else {
            join_signal $iterm $net_name
        }
    }
}
puts "eco1: $crowded loads found every copy of their start net full"

# changed registers take their new data, and what fed them before is swept
set dead_nets {}
foreach {endpoint pin net_name} $patch_endpoints {
    set inst [$block findInst $endpoint]
    if {$inst eq "NULL"} { error "eco1: endpoint $endpoint is not in the layout" }
    set iterm [$inst findITerm $pin]
    lappend dead_nets [$iterm getNet]
    $iterm disconnect
    if {[string match eco1_* $net_name]} {
        $iterm connect [new_net $net_name]
    } else {
        join_signal $iterm $net_name
    }
}
set removed {}
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || $master in $scan_masters || [string match sg13g2_*lgcp* $master]} continue
    set sole 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} { set sole 0 }
    }
    if {!$sole} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $dead_nets} {
            lappend dead_nets [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
puts "eco1: [llength $removed] cells swept that the change left without loads"
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# New flops go into the chain of clk at the nearest flop of clk whose scan
# data comes from a flop that is no synchronizer's first stage, ahead of it
# and in order of distance, so the nearest new flop feeds it.
proc scan_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return port }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::scan_masters} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dly* [[$inst getMaster] getName]]} { return none }
        set net [[$inst findITerm A] getNet]
    }
    return none
}
proc first_stage {inst} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
set new_flops {}
foreach inst $new_cells {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend new_flops $inst }
}
set chain_points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $new_flops} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[dict get $clock_of_net [$clock getName]] ne {clk 0}} continue
    set source [scan_source [[$inst findITerm SCD] getNet]]
    if {$source eq "none"} continue
    if {$source ne "port" && ([first_stage $source] || [dict get $clock_of_net [[[$source findITerm CLK] getNet] getName]] ne {clk 0})} continue
    lappend chain_points $inst
}
set groups [dict create]
foreach inst $new_flops {
    lassign [centre $inst] x y
    set best NULL
    set best_distance 1e30
    foreach point $chain_points {
        lassign [centre $point] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    dict lappend groups [$best getName] [list $best_distance $inst]
}
dict set repeats scan_en [leaf_nets [repeated_nets [[$block findBTerm scan_en] getNet]]]
# A delay cell at each end of a stitched group keeps the shift paths in and
# out of it from hold misses: repair leaves the start flops' pins alone, and
# the new flops hang on other leaves of the tree than their neighbours.
set scan_delays 0
proc scan_delay {net inst} {
    set master [$::db findMaster sg13g2_dlygate4sd3_1]
    set delay [odb::dbInst_create $::block $master eco1_scan_delay_[incr ::scan_delays]]
    set output [odb::dbNet_create $::block eco1_scan_delay_$::scan_delays\_net]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    lassign [centre $inst] x y
    $delay setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $delay setPlacementStatus PLACED
    return $output
}
dict for {name members} $groups {
    set follower [$block findInst $name]
    set scan_data [$follower findITerm SCD]
    set net [$scan_data getNet]
    $scan_data disconnect
    lappend joined $net
    set first 1
    foreach member [lsort -real -decreasing -index 0 $members] {
        set inst [lindex $member 1]
        if {$first} {
            set net [scan_delay $net $inst]
            set first 0
        }
        [$inst findITerm SCD] connect $net
        lassign [centre $inst] x y
        set enable [nearest_with_room [dict get $repeats scan_en] $x $y]
        if {$enable eq "NULL"} {
            set enable [split_copy scan_en $x $y]
            incr crowded
        }
        [$inst findITerm SCE] connect $enable
        lappend joined $enable
        set net [[$inst findITerm Q] getNet]
    }
    $scan_data connect [scan_delay $net $follower]
    puts "eco1: [llength $members] new flops stitched ahead of $name"
}
puts "eco1: $crowded loads in all found every copy of their start net full"


# Repair buffers and sizes on the new nets and cells only: every start cell
# and net is held as it is, since estimates on the start's long nets would
# otherwise rebuffer its reset and scan trees.
proc hold_start_cells {state} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $state }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [dict exists $::start_pins [$net getName]]} { $net setDoNotTouch $state }
    }
}
hold_start_cells 1
estimate_parasitics -placement
repair_design
hold_start_cells 0
legalize
set dropped [restore_fill $fillers eco1_fill_]
global_connect
set rerouted [dict create]
reroute $start_pins $start_cells $eco_dir/6_eco1_route_drc.rpt

proc report_slack {stage} {
    foreach {corner kind side} {slow setup max slow hold min fast hold min} {
        set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
        puts [format "eco1: %s, %s slack %.3f ns at %s" $stage $kind $slack $corner]
    }
    puts [format "eco1: %s, %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
write_corner_spefs $eco_dir/6_eco1_route
read_corner_spefs $eco_dir/6_eco1_route
report_slack "routed"
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10

# timing round on the extracted layout, as the ECO stage of release 1.0 does it
set routed_pins [pin_state]
set routed_cells [cell_states]
global_route -start_incremental
set fillers [open_fill]
hold_start_cells 1
repair_design
repair_timing -setup
set file [open constraints/common.sdc]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} [read $file] -> hold_uncertainty]} {
    error "eco1: no hold uncertainty of all clocks in constraints/common.sdc"
}
close $file
set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
repair_timing -hold -hold_margin -0.001
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
hold_start_cells 0
legalize
lappend dropped {*}[restore_fill $fillers eco1_refill_]
global_connect
reroute $routed_pins $routed_cells $eco_dir/6_eco1_drc.rpt

# antennas of the rerouted nets
set antennas [check_antennas]
if {$antennas} {
    set routed_pins [pin_state]
    set routed_cells [cell_states]
    global_route -start_incremental
    set fillers [open_fill]
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    legalize
    lappend dropped {*}[restore_fill $fillers eco1_antenna_fill_]
    global_connect
    reroute $routed_pins $routed_cells $eco_dir/6_eco1_drc.rpt
    set antennas [check_antennas]
}

# figures against the start; a rerouted net that the ECO then removed is not counted
set nets_rerouted 0
foreach name [dict keys $rerouted] {
    if {[$block findNet $name] ne "NULL"} { incr nets_rerouted }
}
set cells_added 0
set fill_added 0
set cells_moved 0
set cells_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {[[$inst getMaster] getName] in $fill_cells} { incr fill_added } else { incr cells_added }
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr cells_moved }
    if {$master ne [[$inst getMaster] getName]} { incr cells_resized }
}
set removed_file [open $eco_dir/6_final_removed.txt w]
puts $removed_file "# generated by flow/eco1.tcl: start cells that the ECO took out"
set cells_removed 0
set fill_removed 0
dict for {name state} $start_cells {
    if {[$block findInst $name] ne "NULL"} continue
    if {[lindex $state 0] in $fill_cells} {
        incr fill_removed
        puts $removed_file "fill $name"
    } else {
        incr cells_removed
        puts $removed_file "logic $name [lindex $state 0]"
    }
}
close $removed_file

dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_corner_spefs $eco_dir/6_final
read_corner_spefs $eco_dir/6_final
report_slack "after the eco"
stage_report $eco_dir/6_final.rpt flow/eco1.tcl
set file [open $eco_dir/6_eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set report [open $eco_dir/6_final.rpt a]
foreach {key value} [list cells_added $cells_added fill_added $fill_added cells_removed $cells_removed \
    fill_removed $fill_removed cells_moved $cells_moved cells_resized $cells_resized \
    nets_rerouted $nets_rerouted] {
    puts $report "eco1_$key $value"
    puts "eco1: $key $value"
}
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts "eco1: $violations router and $antennas antenna violations"
close $report
report_clock_latency
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes slow -format end -group_path_count 10
