source [file join [file dirname [info script]] read_layout.tcl]

proc setting {name} {
    set text [read [open $::env(FLOW_CONFIG)]]
    if {![regexp -line "^export $name = (\\S+)" $text -> value]} {
        error "flow/config.mk sets no $name"
    }
    return $value
}
set reach [setting SPARE_REACH]

# ISLAND CONTENTS
# The mix that the plan sizes, for every island.
set mix {
    INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_R 2 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 2
}

proc center_um {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# BAD CASE
# A copy with the clock pin of one spare flop cut from its tie cell.
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match spare_*_sdfh_* [$inst getName]]} {
            [$inst findITerm CLK] disconnect
            puts "Cut the clock pin of [$inst getName] from its tie cell"
            break
        }
    }
    write_def $::env(BAD_DEF)
    exit 0
}

# USED SPARES
# After a metal-only ECO, the spares that it connected are listed with the fix that each serves.
# They are exempt from the tie check and must drive a net instead.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list [open $::env(SPARES_USED)]
    while {[gets $list line] >= 0} {
        if {[regexp {^(spare_\S+)\s+(.*)$} $line -> spare fix]} {
            dict set used $spare $fix
        }
    }
    close $list
    if {[dict size $used] == 0} {
        error "$::env(SPARES_USED) lists no spare cell"
    }
}

# SPARES BY ISLAND
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    dict lappend islands $island $inst
}
set misses {}
set list_lines {}
set centers {}
foreach island [lsort [dict keys $islands]] {
    set counts [dict create]
    set xs {}
    set ys {}
    foreach inst [dict get $islands $island] {
        set master [[$inst getMaster] getName]
        dict incr counts $master
        lassign [center_um $inst] x y
        lappend xs $x
        lappend ys $y
        if {[dict exists $used [$inst getName]]} {
            lappend list_lines [format "%-24s %-22s %9.3f %9.3f %s  used: %s" [$inst getName] $master $x $y $island \
                [dict get $used [$inst getName]]]
            set drives 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    set drives 1
                }
            }
            if {!$drives} {
                lappend misses "[$inst getName] is listed as used and drives no net"
            }
            continue
        }
        lappend list_lines [format "%-24s %-22s %9.3f %9.3f %s" [$inst getName] $master $x $y $island]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        set driver [$other getInst]
                        if {[$other isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]] &&
                            [string match spare_${island}_* [$driver getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend misses "[$inst getName]/[$mterm getName] is not tied low in its island"
                }
            } elseif {![string match TIELO* $master] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend misses "[$inst getName]/[$mterm getName] drives a net"
            }
        }
    }
    foreach {master count} $mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
            lappend misses "island $island has $found of $count $master"
        }
    }
    if {[dict size $counts] != [llength $mix] / 2} {
        lappend misses "island $island holds cells outside the planned mix"
    }
    lappend centers [list $island [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# SPARE LIST
if {[info exists ::env(SPARE_LIST)]} {
    set out [open $::env(SPARE_LIST) w]
    puts $out "# Spare cells of $::env(LAYOUT_DEF), written by scripts/check_spares.tcl"
    puts $out "# instance cell x_um y_um island (cell centres), and the fix that a used spare serves"
    foreach line $list_lines {
        puts $out $line
    }
    close $out
}

# REACH
# The distance from each register and each macro's pin group to the nearest island centre.
proc nearest {x y} {
    set best 1e9
    foreach center $::centers {
        lassign $center island cx cy
        set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
    }
    return $best
}
set worst_register 0.0
set worst_register_name ""
set registers 0
set worst_pins 0.0
set worst_pins_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $xs] == 0} continue
        set unit [$block getDbUnitsPerMicron]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $unit}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $unit}]
        set distance [nearest $x $y]
        if {$distance > $worst_pins} {
            set worst_pins $distance
            set worst_pins_name $name
        }
        continue
    }
    if {![regexp {^(SDF|DFF|DLL|ICG)} [$master getName]] || [string match spare_* $name]} continue
    incr registers
    set distance [nearest {*}[center_um $inst]]
    if {$distance > $worst_register} {
        set worst_register $distance
        set worst_register_name $name
    }
}
if {$worst_register > $reach} {
    lappend misses [format "register %s is %.1f um from the nearest island" $worst_register_name $worst_register]
}
if {$worst_pins > $reach} {
    lappend misses [format "the pins of %s are %.1f um from the nearest island" $worst_pins_name $worst_pins]
}

set lines [list "Layout: $::env(LAYOUT_DEF)" \
    "Spare islands: [dict size $islands], [llength $list_lines] cells, [dict size $used] used by the ECO" \
    [format "Farthest register: %.1f um (%s of %d), reach %s um" $worst_register $worst_register_name $registers $reach] \
    [format "Farthest macro pin group: %.1f um (%s)" $worst_pins $worst_pins_name]]
foreach miss $misses {
    lappend lines "MISS: $miss"
}
set passed [expr {[llength $misses] == 0 && [dict size $islands] > 0}]
lappend lines [expr {$passed ? "SPARE CELLS PASSED" : "SPARE CELLS FAILED"}]
write_report $lines $passed
