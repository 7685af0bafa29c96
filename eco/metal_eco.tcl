set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set eco_nets [dict create]
set lost [dict create]
set gained [dict create]
set changes {}

# QUERIES
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc wired_above {net level} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $level} {
            return 1
        }
    }
    return 0
}

proc touch {net} {
    $net setDoNotTouch false
    dict set ::eco_nets [$net getName] 1
}

# Every net whose pins change is rerouted or trimmed, so the old and the new net of each moved pin
# are recorded.
proc reconnect {inst pin_name net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
        touch $old
        set old_name [$old getName]
        dict lappend ::lost $old_name [list [$inst getName] $pin_name]
        $iterm disconnect
    }
    touch $net
    dict set ::gained [$net getName] 1
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::changes [format "%-40s %-5s %-28s %s" [$inst getName] $pin_name $old_name [$net getName]]
}

# TAP REGISTERS
# The instruction register and the two mode registers move to the falling edge of tck. The state
# register, both shift stages, the status capture and TDO keep their clocks.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # Bus bits are stored with escaped brackets.
    if {![regexp {^u_tap\.(instruction_q\\?\[[0-3]\\?\]|scan_mode_q|bist_run_q)\$_DFF} $name]} continue
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    lappend registers $inst
}
if {[llength $registers] != 6} {
    error "ECO: found [llength $registers] of the six TAP registers"
}
set x 0.0
set y 0.0
foreach inst $registers {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx / 6.0}]
    set y [expr {$y + $cy / 6.0}]
}

# SPARE CHOICE
# The inverter is the free spare of the hand-off's spare list nearest to the registers' centre.
set best ""
set best_distance 1e9
set list [open $::env(ECO_SPARE_LIST)]
while {[gets $list line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name master sx sy island
    if {![string match INV* $master]} continue
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
        set best $name
        set best_island $island
        set best_distance $distance
    }
}
close $list
if {$best eq ""} {
    error "ECO: the spare list has no inverter"
}
set spare [$block findInst $best]
if {$spare eq "NULL"} {
    error "ECO: spare $best is not in the layout"
}

# The spare's input is tied low and the cell held against repair: both are released.
$spare setDoNotTouch false
set tie [[$spare findITerm A] getNet]
if {$tie eq "NULL"} {
    error "ECO: spare $best has no tie on its input"
}

# CLOCK LEAF
# The registers hang on two tck leaves. The leaf that feeds the inverter is rerouted whole, so it
# is taken from those wired on M1 to M4 alone, which keeps V4 and above, and of those the one
# whose buffer is nearest to the inverter.
lassign [center $spare] spare_x spare_y
set leaf ""
set leaf_distance 1e9
foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {[wired_above $net 4]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] bx by
        set distance [expr {hypot($bx - $spare_x, $by - $spare_y)}]
        if {$distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
}
if {$leaf eq ""} {
    error "ECO: every tck leaf of the registers has wires above M4"
}
if {![string match clknet_leaf_*_tck [$leaf getName]]} {
    error "ECO: the registers' nearest clock net [$leaf getName] is not a tck leaf"
}

# EDITS
reconnect $spare A $leaf
set inverted [odb::dbNet_create $block eco_tck_inverted]
$inverted setSigType CLOCK
reconnect $spare Y $inverted
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    reconnect $inst CLK $inverted
}

# RESULTS
# A net that gained a pin, or is new, is rerouted whole, and so is a net that only lost pins if
# all its wires lie on M1 to M4. A net that only lost pins and has wires above M4 keeps its
# wiring, and the branch to each lost pin is cut in the DEF (eco/trim_def.py).
set routed {}
set trimmed {}
foreach name [lsort [dict keys $eco_nets]] {
    set net [$block findNet $name]
    if {[dict exists $gained $name] || ![wired_above $net 4]} {
        lappend routed $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } else {
        foreach lost_pin [dict get $lost $name] {
            lappend trimmed [list $name {*}$lost_pin]
        }
    }
}

set fix "falling tck edge of the TAP's instruction and mode registers"
set out [open $::env(ECO_REPORT) w]
puts $out "# spare cell, kind, island, distance to the registers' centre (um), fix"
puts $out [format "%-24s %-26s %s %6.1f %s" $best [[$spare getMaster] getName] $best_island $best_distance $fix]
puts $out "# clock: [$leaf getName], its buffer [format %.1f $leaf_distance] um from the spare"
puts $out "# instance, pin, old net, new net"
puts $out [join $changes \n]
close $out
set out [open $::env(ECO_SPARES_USED) w]
puts $out "$best $fix"
close $out
set out [open $::env(ECO_NETS) w]
puts $out [join $routed \n]
close $out
set out [open $::env(ECO_TRIM) w]
foreach entry $trimmed {
    puts $out [join $entry " "]
}
close $out
puts [format "ECO: %s (island %s, %.1f um from the registers) from %s, %d pin changes on %d nets, %d to reroute and %d to trim" \
    $best $best_island $best_distance [$leaf getName] [llength $changes] [dict size $eco_nets] [llength $routed] \
    [llength [lsort -unique [lmap entry $trimmed {lindex $entry 0}]]]]
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
