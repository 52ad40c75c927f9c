# every flop becomes its scan twin; the chains are stitched after placement.
# The twin has more pins, so odb cannot swap the master in place: the flop is
# made anew under its own name and takes over the connections.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: scan_en drives no net" }
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]
    if {$scan_master eq "NULL"} { error "scan_swap: no master [dict get $scan_flops $master_name]" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# clock gates that synthesis inferred have their test enable tied low
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$old eq "NULL"} continue
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
}
puts "scan_swap: $joined clock gates joined to scan_en"
