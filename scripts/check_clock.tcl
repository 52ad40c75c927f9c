# CHECK_DEF=build/flow/6_final.def CHECK_SPEF=build/flow/6_final_slow.spef CHECK_CORNER=slow \
#     openroad -exit scripts/check_clock.tcl
# Sinks are the register and memory clock pins, timed from the clock pin with
# each clock alone. The insertion window is a slow-corner target; the skew
# limit holds at both corners, and the fast insertion is printed only. It
# exits 1 on a miss and on anything that it can't time.

# the specification's limits, in ns
set insertion_min 2.2
set insertion_max 3.0
set skew_max 0.6

# sinks on the inverted clock count from its falling edge at half this period
set check_period 100.0

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
    puts "check_clock: FAIL $text"
    exit 1
}

foreach name {CHECK_DEF CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { fail "no corner $corner" }
}
foreach file [concat $libs [list $::env(CHECK_DEF)]] {
    if {![file readable $file]} { fail "can't read $file" }
}

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} { fail "can't read $::env(CHECK_SPEF)" }
    read_spef $::env(CHECK_SPEF)
    set wires "extracted"
} else {
    source $rc_settings
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock_ports]

# sinks: every register and memory clock pin; gates pass the clock on, so
# they are none
foreach clock $clock_ports { create_clock -name $clock -period $check_period [get_ports $clock] }
set sinks {}
foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 ni [lmap out $outputs { sta::is_clock $out }]} { lappend sinks $pin }
}
if {![llength $sinks]} { fail "no register clock pin in $::env(CHECK_DEF)" }
set clocked {}
set failed 0
puts [format "check_clock: %s, corner %s, wires %s" $::env(CHECK_DEF) $corner $wires]
puts [format "%-8s %6s %6s %8s %8s %8s %8s %8s  %s" clock sinks macros min_ns mean_ns max_ns skew_ns macro_ns result]

foreach clock $clock_ports {
    foreach other [all_clocks] { delete_clock $other }
    create_clock -name $clock -period $check_period [get_ports $clock]
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    set latencies {}
    set macro_latencies {}
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set arrivals {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL"} break
            if {[string first "$clock ^ (clock prop)" [$path tag]] >= 0} {
                lappend arrivals [expr {[$path arrival] * 1e9}]
            } elseif {[string first "$clock v (clock prop)" [$path tag]] >= 0} {
                lappend arrivals [expr {[$path arrival] * 1e9 - $check_period / 2.0}]
            }
        }
        if {[llength $arrivals] != 2} continue
        set latency [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
        dict set clocked [get_full_name $pin] $clock
        lappend latencies $latency
        if {[get_property [$pin instance] ref_name] in $macro_masters} { lappend macro_latencies $latency }
    }
    if {![llength $latencies]} {
        puts "check_clock: FAIL $clock reaches no sink"
        incr failed
        continue
    }

    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    set macros "-"
    if {[llength $macro_latencies]} {
        set macros [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
    set misses {}
    if {$corner eq "slow"} {
        if {$low < $insertion_min} { lappend misses [format "earliest sink under %.1f ns" $insertion_min] }
        if {$high > $insertion_max} { lappend misses [format "latest sink over %.1f ns" $insertion_max] }
    }
    if {$skew > $skew_max} { lappend misses [format "skew over %.1f ns" $skew_max] }
    if {[llength $misses]} {
        set result "FAIL: [join $misses {, }]"
        incr failed
    } elseif {$corner eq "slow"} {
        set result "pass"
    } else {
        set result "pass (skew; insertion is a figure here)"
    }
    puts [format "%-8s %6d %6d %8.3f %8.3f %8.3f %8.3f %8s  %s" $clock [llength $latencies] [llength $macro_latencies] \
        $low $mean $high $skew $macros $result]
}

# every sink belongs to a clock
set unclocked 0
foreach pin $sinks {
    if {![dict exists $clocked [get_full_name $pin]]} {
        if {$unclocked < 10} { puts "check_clock: no clock reaches [get_full_name $pin]" }
        incr unclocked
    }
}
if {$unclocked} {
    puts "check_clock: FAIL $unclocked sinks without a clock"
    incr failed
}
# utilization of the core by cells and macros, fill and decap left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "check_clock: utilization %.1f%% (%.0f um2 of cells and macros in a core of %.0f um2)" \
    [expr {100.0 * $used / $core_area}] [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

if {$failed} { exit 1 }
puts "check_clock: pass"
