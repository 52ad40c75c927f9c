source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

proc fail {text} {
    puts "views: FAIL $text"
    exit 1
}

foreach name {VIEWS_STEP VIEWS_DB VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)
if {![file readable $database]} { fail "can't read $database" }
file mkdir $views_dir

# mode of a Liberty view, and the constraints that a view or a written SDC
# reads; by default the functional view and each mode's own file
set mode [expr {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne "" ? $::env(VIEWS_MODE) : "func"}]
if {$step in {func shift}} { set mode $step }
set mode_sdc [expr {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne "" ? $::env(VIEWS_SDC) : "constraints/$mode.sdc"}]
if {![file readable $mode_sdc]} { fail "can't read $mode_sdc" }

# corners of the hand-off; the memories' views come from the build copies
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner [expr {$step in {abstract func shift} ? "slow" : $step}]
if {![dict exists $stdcell_corners $corner]} { fail "no corner $corner" }
set corner_name [dict get $stdcell_corners $corner]
set libs [list $platform/lib/sg13g2_stdcell_${corner_name}.lib]
foreach master $macro_masters {
    lappend libs $build_dir/kit/${master}_[dict get $memory_corners $corner].lib
}
foreach file $libs {
    if {![file readable $file]} { fail "can't read $file" }
}

# design, with this corner's libraries alone
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

if {$step eq "abstract"} {
    # Every layer in use is blocked over the whole die, so the chip routes
    # nothing through the macro and only reaches its pins from outside.
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_power.v

    # parasitics of each corner: the flow's extraction when given, else
    # extracted here from the routed wires, else estimated from the global
    # routes or placement
    set stem $views_dir/$top
    foreach spef_corner {slow typ fast} { file delete ${stem}_$spef_corner.spef }
    set given [expr {[info exists ::env(VIEWS_SPEF_STEM)] ? $::env(VIEWS_SPEF_STEM) : ""}]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$given ne ""} {
        foreach spef_corner {slow typ fast} {
            if {![file readable ${given}_$spef_corner.spef]} { fail "can't read ${given}_$spef_corner.spef" }
            file link -symbolic ${stem}_$spef_corner.spef [file normalize ${given}_$spef_corner.spef]
        }
        set source "given (${given}_*.spef)"
    } elseif {$routed} {
        write_corner_spefs $stem
        set source "extracted from the routed wires"
    } else {
        source $rc_settings
        set guides [file rootname $database].guide
        if {[file readable $guides]} {
            read_guides $guides
            estimate_parasitics -global_routing -spef_file ${stem}_typ.spef
            set source "estimated from the global routes, the same at every corner"
        } else {
            estimate_parasitics -placement -spef_file ${stem}_typ.spef
            set source "estimated from the placement, the same at every corner"
        }
        file copy ${stem}_typ.spef ${stem}_slow.spef
        file copy ${stem}_typ.spef ${stem}_fast.spef
    }
    foreach spef_corner {slow typ fast} {
        set spef ${stem}_$spef_corner.spef
        if {![file exists $spef] || [file size $spef] == 0} { fail "no parasitics written to $spef" }
    }
    set record [open $views_dir/parasitics.txt w]
    puts $record "database $database"
    puts $record "parasitics $source"
    close $record
    puts "views: abstract, netlist and parasitics ($source) of $database"
    exit 0
}

# Constraints of a mode as read on the routed layout, with the port budgets'
# reference pins resolved, so that the chip can time the macro without the
# sign-off helper that the committed constraints source.
if {$step in {func shift}} {
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/${top}_slow.spef
    set written $views_dir/${top}_$step.sdc
    write_sdc -no_timestamp $written
    if {![file exists $written] || [file size $written] == 0} { fail "no constraints written to $written" }
    puts "views: constraints of $step written to $written"
    exit 0
}

# The model must not carry the slow library's driver on its clock pins into
# every arc, so the views read a copy of the constraints without drivers.
set sdc_dir [expr {$mode eq "func" ? "$views_dir/sdc" : "$views_dir/sdc_$mode"}]
set sdc_names [list [file tail $mode_sdc] common.sdc]
file mkdir $sdc_dir
foreach name $sdc_names {
    set source_file [file join [file dirname $mode_sdc] $name]
    set in [open $source_file]
    set text [read $in]
    close $in
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
    set out [open $sdc_dir/$name w]
    puts $out "# generated by flow/views.tcl from $source_file, without set_driving_cell"
    puts -nonewline $out [join $kept "\n"]
    close $out
}
set sdc_text [join [lmap name $sdc_names { set file [open $sdc_dir/$name]; set text [read $file]; close $file; set text }]]
if {[regexp {set_driving_cell} [regsub -all {#[^\n]*} $sdc_text ""]]} { fail "a driving cell is left in $sdc_dir" }

# constraints and parasitics
set spef $views_dir/${top}_$corner.spef
if {![file readable $spef]} { fail "can't read $spef" }
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $mode_sdc]
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# derates of the constraints; cells and wires must share them, since a
# clock-to-output arc is scaled whole
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        if {![regexp "set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-$kind" $sdc_text -> factor($side,$kind)]} {
            fail "no $side $kind derate in the constraints"
        }
    }
    if {$factor($side,cell_delay) != $factor($side,net_delay)} { fail "$side derates of cells and wires differ" }
    set derate($side) $factor($side,cell_delay)
}

# model
set library [expr {$mode eq "func" ? "${top}_$corner_name" : "${top}_${mode}_$corner_name"}]
set view $views_dir/$library.lib
file mkdir $views_dir/written
set raw $views_dir/written/$library.lib
file delete $view $raw
write_timing_model -library_name $library -cell_name $top $raw
if {![file exists $raw]} { fail "no view written to $raw" }

# The writer derates the setup and hold arcs but leaves the clock-to-output
# arcs at nominal delay. Scale those arcs here (early ones, which carry an
# sdf_cond, by the early derate), so that the chip can time the view with
# unit derate.
proc derate_output_arcs {raw view early late} {
    set in [open $raw]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $view w]
    set scaled {early 0 late 0}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^\s*timing\s*\(\)\s*\{} $line]} {
            puts $out $line
            continue
        }
        set group [list $line]
        set depth 1
        while {$depth > 0} {
            incr index
            if {$index >= $count} { error "unclosed timing group in $raw" }
            set line [lindex $lines $index]
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            lappend group $line
        }
        set text [join $group "\n"]
        if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $text]} {
            puts $out $text
            continue
        }
        set side [expr {[regexp {sdf_cond} $text] ? "early" : "late"}]
        set factor [set $side]
        set inside 0
        foreach line $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set inside 1 }
            if {$inside && [regexp {"} $line]} {
                set parts [split $line {"}]
                for {set part 1} {$part < [llength $parts]} {incr part 2} {
                    set numbers [lmap value [split [lindex $parts $part] ,] { format %.5f [expr {$value * $factor}] }]
                    lset parts $part [join $numbers ,]
                }
                set line [join $parts {"}]
            }
            if {$inside && [regexp {\}} $line]} { set inside 0 }
            puts $out $line
        }
        dict incr scaled $side
    }
    close $out
    return $scaled
}
set scaled [derate_output_arcs $raw $view $derate(early) $derate(late)]
if {[dict get $scaled late] == 0 || [dict get $scaled early] != [dict get $scaled late]} {
    fail "clock-to-output arcs of $raw are not in early and late pairs: $scaled"
}
puts "views: clock-to-output arcs scaled, [dict get $scaled early] by $derate(early) and [dict get $scaled late] by $derate(late)"

# the view reads back with every port of the layout
read_liberty $view
set cell [get_lib_cells $library/$top]
if {[llength $cell] != 1} { fail "$view has no cell $top" }
set missing {}
set signal_ports [lmap port [get_ports *] {
    if {[[$block findBTerm [get_name $port]] getSigType] in {POWER GROUND}} continue
    set port
}]
foreach port $signal_ports {
    if {![llength [get_lib_pins -quiet $library/$top/[get_name $port]]]} { lappend missing [get_name $port] }
}
if {[llength $missing]} { fail "[llength $missing] ports missing in $view, such as [lrange $missing 0 4]" }
set file [open $view]
set arcs [regexp -all {timing\s*\(} [read $file]]
close $file
if {$arcs == 0} { fail "$view has no timing arc" }
puts "views: $view, [llength $signal_ports] signal ports, $arcs timing groups"
