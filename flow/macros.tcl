# bank k of the RTL sits in column k mod 4, against the north core edge for
# k below 4 and against the south edge from 4 on
proc bank_index {name} {
    if {![regexp $::bank_index_pattern $name -> index]} {
        error "macros: no bank index in $name"
    }
    return $index
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc micron {value} {
    expr {$value / double($::dbu)}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set half_width [expr {($core_right - $core_left - $south_channel_width) / 2.0}]
set half_columns [expr {$column_count / 2}]

# coefficient banks
set banks [instances_of $bank_master]
if {[llength $banks] != 2 * $column_count} {
    error "macros: [llength $banks] instances of $bank_master, expected [expr {2 * $column_count}]"
}
foreach inst $banks {
    set index [bank_index [$inst getName]]
    set column [expr {$index % $column_count}]
    set width [micron [[$inst getMaster] getWidth]]
    set height [micron [[$inst getMaster] getHeight]]

    # the outer columns stand on the core's edges, the inner ones on the south channel
    set half_left [expr {$column < $half_columns ? $core_left : $centre_x + $south_channel_width / 2.0}]
    set step [expr {($half_width - $width) / ($half_columns - 1)}]
    set x [expr {$half_left + ($column % $half_columns) * $step}]
    set x [expr {$column % $half_columns ? floor($x / $site_width) * $site_width : ceil($x / $site_width) * $site_width}]
    if {$index < $column_count} {
        set y [expr {$core_top - $height}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }
    puts [format "macros: %s bank %d, column %d, %s at (%.2f, %.2f)" [$inst getName] $index $column $orientation $x $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# gain and state memories face each other across the centre-line channel
set gain [instances_of $gain_master]
set state [instances_of $state_master]
if {[llength $gain] != 1 || [llength $state] != 1} {
    error "macros: expected one $gain_master and one $state_master"
}
set gain_width [micron [[$gain getMaster] getWidth]]
set x [snap [expr {$centre_x - $gain_width / 2.0}] $site_width]
set y [expr {$core_bottom + ceil(($centre_y + $centre_channel_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
puts [format "macros: %s gain memory, R0 at (%.2f, %.2f)" [$gain getName] $x $y]
place_macro -macro_name [$gain getName] -location [list $x $y] -orientation R0 -exact

set state_width [micron [[$state getMaster] getWidth]]
set state_height [micron [[$state getMaster] getHeight]]
set x [snap [expr {$centre_x - $state_width / 2.0}] $site_width]
set y [expr {$core_bottom + floor(($centre_y - $centre_channel_height / 2.0 - $core_bottom) / $row_height) * $row_height - $state_height}]
puts [format "macros: %s state memory, MX at (%.2f, %.2f)" [$state getName] $x $y]
place_macro -macro_name [$state getName] -location [list $x $y] -orientation MX -exact

# halos, wider in front of the pins to leave their wires room
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat $banks $gain $state] {
    set box [$inst getBBox]
    set left [expr {max($core_left, [micron [$box xMin]] - $macro_halo)}]
    set right [expr {min($core_right, [micron [$box xMax]] + $macro_halo)}]
    if {[$inst getOrient] eq "R0"} {
        set bottom [expr {max($core_bottom, [micron [$box yMin]] - $macro_pin_halo)}]
        create_blockage -region [list $left $bottom $right [micron [$box yMin]]]
    } else {
        set top [expr {min($core_top, [micron [$box yMax]] + $macro_pin_halo)}]
        create_blockage -region [list $left [micron [$box yMax]] $right $top]
    }
}

# The middle memories stand in the open, and wires from the lanes turn round
# their ends to reach the pins on the channel side. With only the common halo
# the corners overflowed in global routing, so their ends keep wider strips.
foreach inst [concat $gain $state] {
    set box [$inst getBBox]
    set bottom [expr {[micron [$box yMin]] - $macro_pin_halo}]
    set top [expr {[micron [$box yMax]] + $macro_pin_halo}]
    set left [micron [$box xMin]]
    set right [micron [$box xMax]]
    create_blockage -region [list [expr {$left - $memory_end_halo}] $bottom [expr {$left - $macro_halo}] $top]
    create_blockage -region [list [expr {$right + $macro_halo}] $bottom [expr {$right + $memory_end_halo}] $top]
}
