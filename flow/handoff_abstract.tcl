source [file join [file dirname [info script]] geometry.tcl]
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc rect_line {box} {
    format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box
}

# KEEP-OUT
# The database keeps obstructions over the keep-out so that the router stays off its lower
# layers. They are deleted in this session only: the abstract leaves those layers free there
# for the chip, and must not block them.
lassign [keepout_box] kx0 ky0 kx1 ky1
set keepout [list [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $keepout} {
        error "obstruction on $layer at [box_microns $box] is not the keep-out [format {%.3f %.3f %.3f %.3f} $kx0 $ky0 $kx1 $ky1]"
    }
    lappend keepout_layers $layer
    odb::dbObstruction_destroy $obstruction
}
if {[llength $keepout_layers] == 0} {
    error "the layout has no keep-out obstruction"
}
puts "Keep-out: [format {%.3f %.3f %.3f %.3f} $kx0 $ky0 $kx1 $ky1] um, free on [lsort $keepout_layers]"

# CLOCK PORTS
foreach name $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    $bterm setSigType CLOCK
}

# ABSTRACT
# The pins come from the abstract writer. Its obstructions, which cover every used layer over
# the whole die, and its supply pins, which hold the M9 pins alone, are replaced below.
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set lines [split [read $in] \n]
close $in
file delete $raw

# OBSTRUCTIONS
# Every signal layer from M1 to the top routing layer is blocked over the die, with the
# keep-out cut out of the layers that it keeps free.
lassign [box_microns [$block getDieArea]] dx0 dy0 dx1 dy1
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstruction_lines [list "  OBS"]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_layer} continue
    lappend obstruction_lines "    LAYER [$layer getName] ;"
    if {[$layer getName] in $keepout_layers} {
        foreach box [list \
            [list $dx0 $dy0 $dx1 $ky0] [list $dx0 $ky1 $dx1 $dy1] \
            [list $dx0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $dx1 $ky1]] {
            lappend obstruction_lines [rect_line $box]
        }
    } else {
        lappend obstruction_lines [rect_line [list $dx0 $dy0 $dx1 $dy1]]
    }
}
lappend obstruction_lines "  END"

# SUPPLY PINS
# Each supply pin holds its straps above the top routing layer, M8 and M9, as drawn in the
# grid, together with the pin shapes that the grid placed on them.
set supply_lines {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            if {[$layer getRoutingLevel] <= $top_layer} continue
            dict set shapes [$layer getName] [box_microns $sbox] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set shapes [[$box getTechLayer] getName] [box_microns $box] 1
            }
        }
    }
    if {[dict size $shapes] == 0} {
        error "supply net $name has no straps above $::env(MAX_ROUTING_LAYER)"
    }
    lappend supply_lines "  PIN $name" "    DIRECTION INOUT ;" \
        "    USE [expr {$name eq {VDD} ? {POWER} : {GROUND}}] ;" "    PORT"
    foreach layer [lsort [dict keys $shapes]] {
        lappend supply_lines "      LAYER $layer ;"
        set boxes [lsort -real -index 1 [lsort -real -index 0 [dict keys [dict get $shapes $layer]]]]
        foreach box $boxes {
            lappend supply_lines [rect_line $box]
        }
        puts "Supply pin $name: [dict size [dict get $shapes $layer]] shapes on $layer"
    }
    lappend supply_lines "    END" "  END $name"
}

# MERGE
# The writer's own supply pins and obstructions are dropped, and ours go in at the end of
# the macro.
set design [$block getName]
set out [open $::env(HANDOFF_LEF) w]
set skip ""
set merged 0
foreach line $lines {
    if {$skip ne ""} {
        if {[regexp "^\\s*END\\s+$skip\\s*\$" $line] || ($skip eq "OBS" && [regexp {^  END\s*$} $line])} {
            set skip ""
        }
        continue
    }
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> pin]} {
        set skip $pin
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set skip OBS
        continue
    }
    if {[regexp "^END\\s+$design\\s*\$" $line]} {
        puts $out [join $supply_lines \n]
        puts $out [join $obstruction_lines \n]
        set merged 1
    }
    puts $out $line
}
close $out
if {!$merged} {
    error "the abstract has no end of macro $design"
}
puts "Wrote $::env(HANDOFF_LEF)"
