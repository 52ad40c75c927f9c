source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

proc fail {text} {
    puts "fill_parasitics: FAIL $text"
    exit 1
}

foreach name {FILL_TIMING_STEP FILL_TIMING_DEF FILL_TIMING_STEM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set step $::env(FILL_TIMING_STEP)
set layout $::env(FILL_TIMING_DEF)
set stem $::env(FILL_TIMING_STEM)
if {![file readable $layout]} { fail "can't read $layout" }

# fill within this distance of a net's wire on the same layer runs beside it
set beside_distance 2.0

# Straight segments of a routed net's wire, each as its layer and end
# points; a via moves the path on to its other layer.
proc wire_segments {decoder wire} {
    set segments {}
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set layer [$decoder getLayer]
            if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
                lappend segments [list $layer [lindex $last 0] [lindex $last 1] $x $y]
            }
            set last [list $x $y $layer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $last] == 3} {
            lset last 2 [$decoder getLayer]
        }
    }
    return $segments
}

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

if {$step in {extract ground}} {
    if {![info exists ::env(FILL_TIMING_NETS)] || $::env(FILL_TIMING_NETS) eq ""} { fail "FILL_TIMING_NETS is not set" }
    set nets_file $::env(FILL_TIMING_NETS)
    read_def $layout
    set block [ord::get_db_block]
    set decoder [odb::new_dbWireDecoder]

    # The nets are chosen on the layout without fill and kept by name for
    # the others: the longest bit of a named bus, the clock net with the most
    # wire, and for each of Metal2 to Metal5 the net with the most wire there.
    if {![file exists $nets_file]} {
        set routed {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
            set lengths {}
            set total 0
            foreach segment [wire_segments $decoder [$net getWire]] {
                lassign $segment layer x0 y0 x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                dict incr lengths [$layer getName] $length
                incr total $length
            }
            lappend routed [list [$net getName] [$net getSigType] $total $lengths]
        }
        if {$routed eq {}} { fail "no routed signal net in $layout" }
        set chosen {}
        set buses [lsearch -all -inline -regexp -index 0 $routed {\[\d+\\?\]$}]
        set clocks [lsearch -all -inline -exact -index 1 $routed CLOCK]
        if {$buses eq {} || $clocks eq {}} { fail "no routed bus bit or clock net in $layout" }
        lappend chosen [list [lindex [lsort -integer -decreasing -index 2 $buses] 0 0] bus]
        lappend chosen [list [lindex [lsort -integer -decreasing -index 2 $clocks] 0 0] clock]
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set best ""
            set most 0
            foreach row $routed {
                lassign $row name type total lengths
                if {$type ne "SIGNAL" || $name in [lmap pick $chosen { lindex $pick 0 }] || ![dict exists $lengths $layer]} continue
                if {[dict get $lengths $layer] > $most} {
                    set best $name
                    set most [dict get $lengths $layer]
                }
            }
            if {$best eq ""} { fail "no signal net on $layer" }
            lappend chosen [list $best $layer]
        }
        set out [open $nets_file w]
        foreach pick $chosen { puts $out $pick }
        close $out
    }
    set in [open $nets_file]
    set chosen [split [string trim [read $in]] "\n"]
    close $in

    # fill shapes beside each chosen net, on its own layers
    set units [$block getDbUnitsPerMicron]
    set grow [expr {round($beside_distance * $units)}]
    set tile [expr {50 * $units}]
    set index {}
    foreach pick $chosen {
        set net [$block findNet [lindex $pick 0]]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "no routed net [lindex $pick 0] in $layout" }
        foreach segment [wire_segments $decoder [$net getWire]] {
            lassign $segment layer xa ya xb yb
            set half [expr {[$layer getWidth] / 2 + $grow}]
            set x0 [expr {min($xa, $xb) - $half}]
            set y0 [expr {min($ya, $yb) - $half}]
            set x1 [expr {max($xa, $xb) + $half}]
            set y1 [expr {max($ya, $yb) + $half}]
            set layer [$layer getName]
            for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
                for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
                    dict lappend index "$layer $column $row" [list [lindex $pick 0] $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    set fills [$block getFills]
    set beside {}
    foreach fill $fills {
        set rect [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        set near {}
        for {set column [expr {[$rect xMin] / $tile}]} {$column <= [$rect xMax] / $tile} {incr column} {
            for {set row [expr {[$rect yMin] / $tile}]} {$row <= [$rect yMax] / $tile} {incr row} {
                if {![dict exists $index "$layer $column $row"]} continue
                foreach box [dict get $index "$layer $column $row"] {
                    lassign $box name x0 y0 x1 y1
                    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
                        dict set near $name 1
                    }
                }
            }
        }
        foreach name [dict keys $near] { dict incr beside $name }
    }

    # Grounded fill: every fill shape becomes a wire of VSS, the upper bound
    # of what fill adds, since floating fill couples the net to its
    # neighbours in series.
    if {$step eq "ground"} {
        set ground [$block findNet VSS]
        if {$ground eq "NULL"} { fail "no net VSS in $layout" }
        set swire [odb::dbSWire_create $ground ROUTED]
        foreach fill $fills {
            set rect [$fill getRect]
            odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
            odb::dbFill_destroy $fill
        }
        puts "fill_parasitics: [llength $fills] fill shapes made wires of VSS"
        set fills [$block getFills]
    }

    write_corner_spefs $stem

    # nominal capacitance of the chosen nets, as extracted
    set out [open $stem.nets w]
    foreach pick $chosen {
        lassign $pick name kind
        set net [$block findNet $name]
        set coupling [$net getTotalCouplingCap]
        set total [expr {[$net getTotalCapacitance] + $coupling}]
        set near [expr {[dict exists $beside $name] ? [dict get $beside $name] : 0}]
        set lengths {}
        foreach segment [wire_segments $decoder [$net getWire]] {
            lassign $segment layer x0 y0 x1 y1
            dict incr lengths [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set wire 0
        set layers {}
        foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
            incr wire $length
            lappend layers [format %s:%.0f $layer [expr {double($length) / $units}]]
        }
        puts $out [format "%-28s %-7s %9.2f %9.2f %7d %8.0f %s" $name $kind $total $coupling $near \
            [expr {double($wire) / $units}] [join $layers ,]]
    }
    close $out
    puts "fill_parasitics: $layout extracted to ${stem}_*.spef with [llength $fills] fill shapes left as fill"
    exit 0
}

# timing of one mode at one corner on that corner's parasitics
foreach name {FILL_TIMING_CORNER FILL_TIMING_MODE FILL_TIMING_SDC FILL_TIMING_ROW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(FILL_TIMING_CORNER)
set mode $::env(FILL_TIMING_MODE)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { fail "no corner $corner" }
}
foreach file [concat $libs [list $::env(FILL_TIMING_SDC) ${stem}_$corner.spef]] {
    if {![file readable $file]} { fail "can't read $file" }
}
foreach lib $libs { read_liberty $lib }
read_def $layout
read_spef ${stem}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack of the data checks and of the reset checks, with the path
set worst_late [worst_slack -max]
set worst_early [worst_slack -min]
set figures {}
foreach {check min_max groups} [list \
        setup max [lsearch -all -inline -not -regexp [sta::path_group_names] {^(asynchronous|unconstrained)$}] \
        hold min [lsearch -all -inline -not -regexp [sta::path_group_names] {^(asynchronous|unconstrained)$}] \
        recovery max asynchronous removal min asynchronous] {
    set worst ""
    foreach group $groups {
        foreach path_end [find_timing_paths -path_delay $min_max -path_group [list $group] -group_path_count 1 -sort_by_slack] {
            set slack [expr {[$path_end slack] * 1e9}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $group [get_full_name [$path_end pin]]]
            }
        }
    }
    if {$worst eq ""} { fail "no $check check in mode $mode at $corner" }
    lassign $worst slack group end
    set slack [format %.3f $slack]
    with_output_to_variable report [list report_checks -path_delay $min_max -path_group [list $group] -group_path_count 1 -format short]
    if {![regexp {Startpoint:\s+(\S+)} $report -> start]} { fail "can't read the worst $check path of mode $mode at $corner" }
    puts "fill_parasitics: $mode $corner worst $check $slack ns, $start to $end"
    report_checks -path_delay $min_max -path_group [list $group] -group_path_count 1 -fields {slew cap} -digits 3
    lappend figures $slack $start $end
}
# the groups taken must hold the worst path of each kind
foreach {kind worst first second} [list late $worst_late 0 6 early $worst_early 3 9] {
    if {abs(min([lindex $figures $first], [lindex $figures $second]) - $worst) > 0.001} {
        fail "the $kind checks give [format %.3f $worst] ns, and the path groups [lindex $figures $first] and [lindex $figures $second]"
    }
}
set out [open $::env(FILL_TIMING_ROW) w]
puts $out [join [concat [list $mode $corner] $figures] "\t"]
close $out
