source [file join [file dirname [info script]] settings.tcl]

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $flow_sdc
source $rc_settings

# areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_flops [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_flops [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
        incr flop_count
    }
}
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth)}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]

# outline: the die is aspect_ratio wide for one high
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * $core_margin * (1.0 + 1.0 / $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# the columns and the south channel set a floor on the width
set bank_width [expr {[[$db findMaster $bank_master] getWidth] / double($dbu)}]
set columns_width [expr {$column_count * $bank_width + ($column_count - 2) * $bank_gap}]
set least_core_width [expr {$columns_width + $least_south_channel_width}]
set least_die_width [expr {$least_core_width + 2.0 * $core_margin}]
if {$die_width < $least_die_width} {
    puts "floorplan: the cell area gives a die $die_width um wide, under the $least_die_width um that the columns need; the columns set the width"
    set die_width $least_die_width
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_width / $aspect_ratio - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# The outline is frozen: a die from this computation that differs from it is
# reported, and the frozen one is built.
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
    puts [format "floorplan: the netlist now gives a die of %.2f x %.2f um; the frozen outline stands" $die_width $die_height]
}
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set south_channel_width [expr {$core_width - $columns_width}]

puts "floorplan: standard cells in the netlist    [format %10.0f $cell_area] um2"
puts "floorplan: scan flops, $flop_count swaps        [format %10.0f $scan_growth] um2"
puts "floorplan: placement growth [format %4.1f [expr {100 * $placement_growth}]]%           [format %10.0f [expr {$placed_area - $cell_area - $scan_growth}]] um2"
puts "floorplan: cells as placed                  [format %10.0f $placed_area] um2"
puts "floorplan: macros                           [format %10.0f $macro_area] um2"
puts "floorplan: core at [format %.0f [expr {100 * $target_utilization}]]%                   [format %10.0f $core_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts "floorplan: south channel [format %.2f $south_channel_width] um between the middle columns"
puts "floorplan: utilization expected at placement [format %.1f [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# scan_replace fails on this kit once the grid exists, so flops are swapped first
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] read_bands.tcl]
source [file join [file dirname [info script]] pdn.tcl]

file mkdir $flow_dir
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
