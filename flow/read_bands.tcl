# Each memory's read data goes straight into registers, which stand in a band
# of rows right in front of its pins, behind the pin halo. The placer keeps
# every other cell out of the bands.
set banded 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {[[$load getMTerm] getName] eq "D" && $master in [dict values $scan_flops]} {
                lappend registers [$load getInst]
            }
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} { error "read_bands: no register takes the read data of [$inst getName]" }

    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set top [expr {[$box yMin] - round($macro_pin_halo * $dbu)}]
        set bottom [expr {$top - round($read_band_depth * $dbu)}]
    } else {
        set bottom [expr {[$box yMax] + round($macro_pin_halo * $dbu)}]
        set top [expr {$bottom + round($read_band_depth * $dbu)}]
    }
    set name "read_band_[incr banded]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
    set group [odb::dbGroup_create $region $name]
    foreach register $registers { $group addInst $register }
    puts "read_bands: $name holds the [llength $registers] read registers of [$inst getName]"
}
