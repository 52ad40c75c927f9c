source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

# every supply pin of every cell and memory on its net, and each net's grid joined
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts "supply pins without a net: $unconnected"
foreach net {VDD VSS} { check_power_grid -net $net }
if {$unconnected > 0} { exit 1 }
