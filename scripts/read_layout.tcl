set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc um2 {master} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}

# CELL KINDS
# Fill and decap cells are left out of every count, and taps out of the logic counts, as
# sign-off counts cell area.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        return fill
    }
    if {[regexp {^TAPCELL} $name]} {
        return tap
    }
    return logic
}

proc write_report {lines passed} {
    set out [open $::env(REPORT) w]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
    if {!$passed} {
        exit 1
    }
}
