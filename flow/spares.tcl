source [file join [file dirname [info script]] settings.tcl]

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
if {![info exists ::env(SPARE_START)] || ![file readable $::env(SPARE_START)]} {
    error "spares: SPARE_START names no readable floorplan database"
}
read_db $::env(SPARE_START)
read_sdc $flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    expr {$value / double($::dbu)}
}
proc dbu {value} {
    expr {round($value * $::dbu)}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock port behind a clock pin, through the clock gates
set clock_port_of_net {}
proc clock_port {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_port_of_net $name]} { return [dict get $::clock_port_of_net $name] }
        lappend seen $name
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set port [[lindex $ports 0] getName]
            foreach name $seen { dict set ::clock_port_of_net $name $port }
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_gate_cell} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

# nets that the spares join: each clock's port net, scan_en, and each
# domain's reset, taken as the net on the reset pin of most of its flops
set scan_masters [dict values $scan_flops]
set clock_nets {}
foreach clock $clock_ports {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} { error "spares: port $clock has no net" }
    dict set clock_nets $clock $net
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} { error "spares: port scan_en has no net" }
set reset_counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr reset_counts [list $port [$net getName]]
}
set reset_nets {}
foreach clock $clock_ports {
    set best ""
    set most 0
    dict for {key count} $reset_counts {
        lassign $key port name
        if {$port eq $clock && $count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} { error "spares: no reset net found for the $clock flops" }
    dict set reset_nets $clock [$block findNet $best]
    puts "spares: $clock flops reset by $best ($most flops)"
}

# rows by height, each as its free spans
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set site_step [dbu $site_width]
set row_step [dbu $row_height]

# keep-outs: macros with their halos, placement blockages, the read bands,
# and a strip in front of every pin
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# pins lie in rows along the die's edges, so each edge's pins share one strip
set pin_keepout [dbu $spare_pin_keepout]
set edge_boxes {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
            set grown [list [expr {[$box xMin] - $pin_keepout}] [expr {[$box yMin] - $pin_keepout}] \
                [expr {[$box xMax] + $pin_keepout}] [expr {[$box yMax] + $pin_keepout}]]
            if {[dict exists $edge_boxes $edge]} {
                lassign [dict get $edge_boxes $edge] left bottom right top
                set grown [list [expr {min($left, [lindex $grown 0])}] [expr {min($bottom, [lindex $grown 1])}] \
                    [expr {max($right, [lindex $grown 2])}] [expr {max($top, [lindex $grown 3])}]]
            }
            dict set edge_boxes $edge $grown
        }
    }
}
dict for {edge box} $edge_boxes { lappend keepouts $box }
puts "spares: [llength $keepouts] keep-outs"

proc overlaps_any {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} { return 1 }
    }
    return 0
}

# a cluster's cells in order, each with its role; the flops and clock
# gates take their clock from the domain named in the role
proc cluster_cells {host} {
    set cells {}
    foreach {role master} $::spare_cells { lappend cells $role $master }
    if {$host} {
        foreach {role master} $::spare_host_cells { lappend cells $role $master }
    }
    return $cells
}
proc cells_width {cells} {
    set width 0
    foreach {role master} $cells { incr width [[$::db findMaster $master] getWidth] }
    return $width
}

# Lay the cells out from the lower left corner in rows of at most the
# cluster width; return the boxes and places, or nothing if a cell would
# leave the rows or meet a keep-out or a placed cluster.
proc cluster_layout {cells x row_index} {
    set limit [dbu $::spare_cluster_width]
    set layout {}
    set boxes {}
    set cursor $x
    set row $row_index
    foreach {role master} $cells {
        set width [[$::db findMaster $master] getWidth]
        if {$cursor + $width - $x > $limit} {
            set cursor $x
            incr row
        }
        if {$row >= [llength $::row_bottoms]} { return {} }
        set bottom [lindex $::row_bottoms $row]
        set span ""
        foreach candidate [dict get $::rows $bottom] {
            lassign $candidate span_left span_right
            if {$cursor >= $span_left && $cursor + $width <= $span_right} { set span $candidate }
        }
        if {$span eq ""} { return {} }
        set box [list $cursor $bottom [expr {$cursor + $width}] [expr {$bottom + $::row_step}]]
        if {[overlaps_any $box $::keepouts] || [overlaps_any $box $::placed_boxes]} { return {} }
        lappend layout [list $role $master $cursor $bottom [lindex $span 2]]
        lappend boxes $box
        incr cursor $width
    }
    return [list $layout $boxes]
}

# the nearest place to a grid point within half a pitch each way, tried in
# order of distance, a row or a few sites at a time
proc nearest_layout {cells x y} {
    set width [cells_width $cells]
    set x [expr {round(($x - $width / 4.0) / $::site_step) * $::site_step}]
    set start 0
    foreach bottom $::row_bottoms {
        if {$bottom + $::row_step > $y} break
        incr start
    }
    set site_stride [expr {8 * $::site_step}]
    set reach_rows [expr {int($::spare_pitch_y / 2.0 * $::dbu / $::row_step)}]
    set reach_strides [expr {int($::spare_pitch_x / 2.0 * $::dbu / $site_stride)}]
    set offsets {}
    for {set row_offset -$reach_rows} {$row_offset <= $reach_rows} {incr row_offset} {
        for {set stride -$reach_strides} {$stride <= $reach_strides} {incr stride} {
            set distance [expr {abs($row_offset) * $::row_step + abs($stride) * $site_stride}]
            lappend offsets [list $distance $row_offset [expr {$stride * $site_stride}]]
        }
    }
    foreach offset [lsort -integer -index 0 $offsets] {
        lassign $offset distance row_offset x_offset
        set row [expr {$start + $row_offset}]
        if {$row < 0 || $row >= [llength $::row_bottoms]} continue
        set layout [cluster_layout $cells [expr {$x + $x_offset}] $row]
        if {[llength $layout]} { return $layout }
    }
    return {}
}

# Cluster grid: columns at a pitch from the south channel's centre line, so
# that one column runs up the channel, and rows at a pitch from the core's
# centre line. Clusters within spare_host_columns pitches of the channel's
# centre line, up to the first row past the gain memory, stand by the host
# interface and the registers, and carry an axi_clk flop and clock gate.
set core [$block getCoreArea]
set bank_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lappend bank_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set bank_spans [lsort -integer -index 0 -unique $bank_spans]
set widest 0
foreach west [lrange $bank_spans 0 end-1] east [lrange $bank_spans 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap > $widest} {
        set widest $gap
        set centre_x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
    }
}
if {!$widest} { error "spares: no channel between the banks" }
puts [format "spares: south channel %.2f um wide, centre line at x %.2f um" [micron $widest] [micron $centre_x]]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set gain_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gain_master} { set gain_top [[$inst getBBox] yMax] }
}
if {$gain_top eq ""} { error "spares: no gain memory" }
set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
set columns {}
for {set k [expr {-int(([$core xMax] - [$core xMin]) / $pitch_x)}]} {$k <= int(([$core xMax] - [$core xMin]) / $pitch_x)} {incr k} {
    set x [expr {$centre_x + $k * $pitch_x}]
    if {$x > [$core xMin] && $x < [$core xMax]} { lappend columns $x }
}
set grid_rows {}
for {set k [expr {-int(([$core yMax] - [$core yMin]) / $pitch_y)}]} {$k <= int(([$core yMax] - [$core yMin]) / $pitch_y)} {incr k} {
    set y [expr {$centre_y + $k * $pitch_y}]
    if {$y > [$core yMin] && $y < [$core yMax]} { lappend grid_rows $y }
}

set placed_boxes {}
set clusters {}
set dropped 0
foreach x $columns {
    foreach y $grid_rows {
        set host [expr {abs($x - $centre_x) <= $spare_host_columns * $pitch_x + $site_step && $y < $gain_top + $pitch_y / 2.0}]
        set cells [cluster_cells $host]
        set found [nearest_layout $cells $x $y]
        if {![llength $found]} {
            incr dropped
            continue
        }
        lassign $found layout boxes
        set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        lappend placed_boxes [list $left $bottom $right $top]
        lappend clusters [list $host $layout]
    }
}
puts "spares: [llength $columns] columns by [llength $grid_rows] rows, [llength $clusters] clusters placed, $dropped grid points with no room within half a pitch"

# Instances and ties. Every logic input of a cluster hangs on its one tie
# low, the flops' data too; dont_touch on the ties and their nets keeps
# the flow's tie repair from giving each input a tie of its own.
proc new_inst {master name x y orient} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: can't create $name" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}
set index 0
set counts {}
set spare_area 0.0
foreach cluster $clusters {
    lassign $cluster host layout
    set name [format "%sc%03d" $spare_prefix $index]
    incr index
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    foreach entry $layout {
        lassign $entry role master x y orient
        set inst [new_inst $master ${name}_$role $x $y $orient]
        dict incr counts $master
        set spare_area [expr {$spare_area + [micron [[$inst getMaster] getWidth]] * [micron [[$inst getMaster] getHeight]]}]
        switch -glob -- $role {
            tielo { [$inst findITerm L_LO] connect $low }
            tiehi { [$inst findITerm L_HI] connect $high }
            flop_* {
                set clock [string range $role 5 end]
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                [$inst findITerm RESET_B] connect [dict get $reset_nets $clock]
                [$inst findITerm SCE] connect $scan_enable_net
                [$inst findITerm D] connect $low
            }
            gate_* {
                [$inst findITerm CLK] connect [dict get $clock_nets [string range $role 5 end]]
                [$inst findITerm SCE] connect $scan_enable_net
                [$inst findITerm GATE] connect $low
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    if {[string match *_flop_* [$inst getName]] || [string match *_gate_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

puts [format "spares: %d clusters, %.0f um2 of spare cells against a limit of %.0f um2" [llength $clusters] $spare_area $spare_area_limit]
foreach master [lsort [dict keys $counts]] {
    puts [format "spares: %-24s %5d" $master [dict get $counts $master]]
}
if {$spare_area > $spare_area_limit} { error "spares: the spares take more than their stated area" }

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
