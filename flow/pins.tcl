# port bits of the given names in declaration order, each bus from bit 0 up
proc port_bits {names} {
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} { error "pins: no port $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

set die [$block getDieArea]
set die_right [micron [$die xMax]]

# west inputs and east outputs about the centre line, each output level with its input
set west_ports [port_bits {
    slope_in_valid slope_in_first slope_in_last slope_in_data
    cmd_in_valid cmd_in_first cmd_in_last cmd_in_data
}]
set first_y [expr {$centre_y - ([llength $west_ports] - 1) * $side_pin_pitch / 2.0}]
foreach port $west_ports {
    set y [snap $first_y $track_y_pitch]
    place_pin -pin_name $port -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [string map {_in_ _out_} $port] -layer $side_pin_layer -location [list $die_right $y] -force_to_die_boundary
    set first_y [expr {$first_y + $side_pin_pitch}]
}

# south edge, inside the south channel: host interface, clocks and resets, test
set south_ports [port_bits {
    axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
    axi_rvalid axi_rready axi_rdata axi_rresp
    axi_clk axi_rst_n clk rst_n test_mode scan_en
}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
# The pins spread evenly between the halos of the middle banks, on the tracks.
# At the channel's width that mixes one- and two-track gaps.
set south_span [expr {$south_channel_width - 2.0 * $macro_halo}]
set south_step [expr {$south_span / ([llength $south_ports] - 1)}]
if {$south_step < $track_x_pitch} {
    error "pins: [llength $south_ports] south pins do not fit $south_span um at one per track"
}
set first_x [expr {$centre_x - $south_span / 2.0}]
set last_x -1
foreach port $south_ports {
    set x [snap $first_x $track_x_pitch]
    if {$x <= $last_x} { set x [expr {$last_x + $track_x_pitch}] }
    place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    set last_x $x
    set first_x [expr {$first_x + $south_step}]
}

# every signal port has its side, so the north edge is left to the supply
set placed [concat $west_ports [string map {_in_ _out_} $west_ports] $south_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: [$bterm getName] has no side" }
}
