source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# gate netlist without fill, decap, tap and end cap cells
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
            lappend physical_masters [$master getName]
        }
    }
}
set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} { incr physical }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST_VERILOG)
puts "netlist: [expr {[llength [$block getInsts]] - $physical}] instances written, $physical physical cells left out"

# chain table for the scan shift simulation
if {[info exists ::env(NETLIST_CHAINS)]} {
    source [file join [file dirname [info script]] scan_chains.tcl]
}
