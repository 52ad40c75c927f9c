# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The supply enters only at the north ends of the TopMetal1 straps. A strap of
# length L that collects a current density j from its share f of the area drops
# j * R * L^2 / (2 f) at its south end. With R = 0.021 ohm/sq, L = 2.1 mm and
# f = 10 / 140 = 7.1 %, two thirds of the 36 mV limit allow j = 0.036 A/mm2,
# about 0.3 W over a 7 mm2 core, and leave a third for the rails and the vias.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4.0}] -extend_to_boundary
# Each rail takes a few microamperes from a strap, so four cuts a level
# serve. A stack as wide as the strap took every Metal2 and Metal4 track
# under it, 14% of both layers, and global routing overflowed there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_cuts

# memories: Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins at the north ends of the TopMetal1 straps
set die_top [micron [[$block getDieArea] yMax]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [micron [$box yMax]] < $die_top} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] \
                [expr {[$box yMax] - round($supply_pin_length * $dbu)}] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
    puts "pdn: $net_name has [llength [$bterm getBPins]] pins on the north edge"
}
