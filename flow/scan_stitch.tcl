# The chains follow the first placement. Chain host_scan_chain takes the
# axi_clk flops and the others share the clk flops in stripes from west to
# east, each walked in bands from south to north. A flop on an inverted clock
# leads its chain, so no bit is lost where the edges change.

set scan_masters [dict values $scan_flops]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in $::scan_masters}
}

# first stage of a synchronizer: a constant at D and one flop behind it
proc follower_of_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return "" }
    set driver [driver_of $data]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return "" }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {![is_scan_flop [$load getInst]] || [[$load getMTerm] getName] ne "D"} { return "" }
    return [$load getInst]
}

proc micron_location {inst} {
    lmap value [$inst getLocation] { expr {$value / double($::dbu)} }
}

# flops by domain; a synchronizer travels as one unit, first stage first
set units {clk {} axi_clk {}}
set followers {}
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lappend flops $inst
    set follower [follower_of_first_stage $inst]
    if {$follower ne ""} { dict set followers [$follower getName] $inst }
}
foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] port inverted
    if {$port ni {clk axi_clk}} { error "scan_stitch: [$inst getName] is clocked by $port" }
    set members [list $inst]
    set follower [follower_of_first_stage $inst]
    if {$follower ne ""} {
        lassign [clock_source [$follower findITerm CLK]] follower_port follower_inverted
        if {$follower_port ne $port} { error "scan_stitch: [$inst getName] and [$follower getName] lie in two domains" }
        lappend members $follower
    }
    lassign [micron_location [lindex $members end]] x y
    dict lappend units $port [list $x $y $inverted $members]
}

# order within a chain: bands of band_height from south to north, alternately east and west
set band_height 40.0
proc walk {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y inverted members
        set band [expr {int($y / $::band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {!$inverted}] $band $along $members]
    }
    set ordered {}
    foreach unit [lsort -real -index 2 $keyed] { lappend ordered $unit }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [concat {*}[lmap unit $ordered { lindex $unit 3 }]]
}

set chains {}
set core_chains [expr {$scan_chain_count - 1}]
set core_units [lsort -real -index 0 [dict get $units clk]]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
set chain 0
for {set stripe 0} {$stripe < $scan_chain_count} {incr stripe} {
    if {$stripe == $host_scan_chain} {
        dict set chains $stripe [walk [dict get $units axi_clk]]
        continue
    }
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    dict set chains $stripe [walk [lrange $core_units $first $last]]
    incr chain
}

# remove cells that drive nothing any more, such as the ties behind the unused scan outputs
proc remove_if_unread {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] { if {[$other isInputSignal]} { return } }
        if {[llength [$net getBTerms]]} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { remove_if_unread [$driver getInst] }
    }
}

proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

dict for {chain members} $chains {
    if {![llength $members]} { error "scan_stitch: chain $chain has no flops" }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $net
        set net [output_net $inst "scan_${chain}_$position"]
        incr position
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne "NULL"} { remove_if_unread [$driver getInst] }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $output connect $net
    puts "scan_stitch: chain $chain has [llength $members] flops"
}
