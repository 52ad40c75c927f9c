# Parasitics at sign-off's RC corners. One extraction with the technology
# LEF's cut resistances gives the typical SPEF, and the slow and fast ones are
# copies with the capacitance unit scaled to max and min RC.

proc scale_spef {from to factor} {
    set in [open $from]
    set out [open $to w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out [format "*C_UNIT %g %s" [expr {$value * $factor}] $unit]
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        error "no *C_UNIT line in $from"
    }
    fcopy $in $out
    close $in
    close $out
}

# The platform's RC script sets every cut to a tenth of the LEF's resistance
# for its estimates, and that value stays in the database, so the LEF's values
# are put back before extracting.
proc write_corner_spefs {stem} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistances { [$tech findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef ${stem}_typ.spef
    foreach corner {slow fast} {
        scale_spef ${stem}_typ.spef ${stem}_$corner.spef [dict get $::rc_corner_scales $corner]
    }
}

proc read_corner_spefs {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
