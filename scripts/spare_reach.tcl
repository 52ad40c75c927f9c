source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
    puts "spare_reach: FAIL $text"
    exit 1
}

# Step cells: the delay at slow of each spare type driving a wire of length L
# to one load, with the wire's capacitance at sign-off's max-RC scale and its
# resistance added as an Elmore term. Step control: on a routed layout, the
# setup slack at slow of the control registers that a fix would touch.
set reach_dir [expr {[info exists ::env(REACH_DIR)] ? $::env(REACH_DIR) : "$build_dir/reach"}]
file mkdir $reach_dir
set step [expr {[info exists ::env(REACH_STEP)] ? $::env(REACH_STEP) : "cells"}]
if {$step ni {cells control}} { fail "no step $step" }
if {$step eq "cells"} {
    set lengths {0 50 100 150 200 250 300 400}
    set input_slew 0.3
    set load_pin_cap 0.004
    set drivers {
        sg13g2_inv_1 A Y
        sg13g2_nand2_1 A Y
        sg13g2_nor2_1 A Y
        sg13g2_a21oi_1 A1 Y
        sg13g2_a22oi_1 A1 Y
        sg13g2_o21ai_1 A1 Y
        sg13g2_xnor2_1 A Y
        sg13g2_mux2_1 A0 X
        sg13g2_buf_2 A X
        sg13g2_dlygate4sd3_1 A X
    }

    # wire per micron from the platform's signal estimate
    set wire_resistance 2.07259e-3
    set wire_capacitance 1.73072e-4
    set rc_scale [dict get $rc_corner_scales slow]

    set verilog [open $reach_dir/cells.v w]
    puts $verilog "module reach ("
    set ports {}
    foreach {cell input output} $drivers { lappend ports "input a_$cell" "output y_$cell" }
    puts $verilog "    [join $ports ",\n    "]);"
    foreach {cell input output} $drivers {
        puts $verilog "    $cell u_$cell (.$input\(a_$cell), .$output\(y_$cell));"
    }
    puts $verilog "endmodule"
    close $verilog

    read_lef $tech_lef
    read_lef $cell_lef
    read_liberty [lindex $slow_libs 0]
    read_verilog $reach_dir/cells.v
    link_design reach
    create_clock -name reach -period 7.5
    set_input_delay 0 -clock reach [all_inputs]
    set_output_delay 0 -clock reach [all_outputs]
    set_input_transition $input_slew [all_inputs]

    # the other inputs of each cell are tied by constant
    foreach {cell input output} $drivers {
        foreach pin [get_pins u_$cell/* -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne $input} { set_case_analysis 0 $pin }
        }
    }
    set_case_analysis 1 [get_pins u_sg13g2_nand2_1/B]
    set_case_analysis 1 [get_pins u_sg13g2_a22oi_1/B1]
    set_case_analysis 0 [get_pins u_sg13g2_a22oi_1/B2]
    set_case_analysis 1 [get_pins u_sg13g2_a22oi_1/A2]
    set_case_analysis 1 [get_pins u_sg13g2_a21oi_1/A2]
    set_case_analysis 1 [get_pins u_sg13g2_o21ai_1/B1]
    set_case_analysis 0 [get_pins u_sg13g2_o21ai_1/A2]

    set table [open $reach_dir/cells.txt w]
    puts $table [format "%-22s %s" cell [join [lmap length $lengths { format "%7s" ${length}um }] ""]]
    foreach {cell input output} $drivers {
        set delays {}
        set slews {}
        foreach length $lengths {
            set capacitance [expr {$length * $wire_capacitance * $rc_scale + $load_pin_cap}]
            set_load $capacitance [get_ports y_$cell]
            set path [find_timing_paths -from [get_ports a_$cell] -to [get_ports y_$cell]]
            if {$path eq ""} { fail "no path through $cell" }
            set elmore [expr {$length * $wire_resistance * ($length * $wire_capacitance * $rc_scale / 2.0 + $load_pin_cap)}]
            lappend delays [expr {7.5 - [get_property $path slack] + $elmore}]
            lappend slews [get_property [get_pins u_$cell/$output] slew_max]
        }
        puts $table [format "%-22s %s" $cell [join [lmap delay $delays { format "%7.3f" $delay }] ""]]
        puts $table [format "%-22s %s" "  slew" [join [lmap slew $slews { format "%7.3f" $slew }] ""]]
    }
    close $table
    puts [read [open $reach_dir/cells.txt]]
    exit 0
}

# control registers of a routed layout
if {![info exists ::env(REACH_DEF)] || $::env(REACH_DEF) eq ""} { fail "REACH_DEF is not set" }
set stem [file rootname $::env(REACH_DEF)]
foreach file [list $::env(REACH_DEF) ${stem}_slow.spef] {
    if {![file readable $file]} { fail "can't read $file" }
}
set control_patterns {u_axi.* u_csr.* u_frame.* u_cmd.* u_kalman.*}
set datapath_pattern {u_kalman\.u_lane|_dout|_wdata|_previous|u_cmd\.(g_slot|west_data|second_data|third_data|cmd_out_data)}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(REACH_DEF)
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef ${stem}_slow.spef

set slacks {}
foreach pattern $control_patterns {
    foreach pin [get_pins -quiet $pattern/D] {
        set name [get_full_name $pin]
        if {[regexp $datapath_pattern $name]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        lappend slacks [list $name $slack]
    }
}
if {[llength $slacks] < 100} { fail "only [llength $slacks] control registers timed" }
set slacks [lsort -real -index 1 $slacks]
set count [llength $slacks]
set summary [open $reach_dir/control_slack.txt w]
puts $summary "control registers timed at slow: $count"
foreach share {0.0 0.01 0.05 0.10 0.25 0.50} {
    set entry [lindex $slacks [expr {int($share * ($count - 1))}]]
    puts $summary [format "  %3.0f%%  %7.3f ns  %s" [expr {100 * $share}] [lindex $entry 1] [lindex $entry 0]]
}
# registers with less slack than a fix at the full reach costs
set fix_cost [expr {[info exists ::env(REACH_FIX_NS)] ? $::env(REACH_FIX_NS) : 1.02}]
foreach entry $slacks {
    if {[lindex $entry 1] >= $fix_cost} break
    puts $summary [format "  under %.2f ns: %7.3f ns  %s" $fix_cost [lindex $entry 1] [lindex $entry 0]]
}
close $summary
puts [read [open $reach_dir/control_slack.txt]]
