proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

# KEEP-OUT
# Centered at a share of the core width on the horizontal center line, snapped outward to
# whole sites and rows so that the cut rows end exactly at its edges.
proc keepout_box {} {
    lassign [core_box] x0 y0 x1 y1
    set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
    set center_x [expr {$x0 + $::env(KEEPOUT_X_SHARE) * ($x1 - $x0)}]
    set center_y [expr {($y0 + $y1) / 2.0}]
    set site_type [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site [microns [$site_type getWidth]]
    set row [microns [$site_type getHeight]]
    list \
        [expr {$x0 + floor(($center_x - $half - $x0) / $site) * $site}] \
        [expr {$y0 + floor(($center_y - $half - $y0) / $row) * $row}] \
        [expr {$x0 + ceil(($center_x + $half - $x0) / $site) * $site}] \
        [expr {$y0 + ceil(($center_y + $half - $y0) / $row) * $row}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# MACRO COLUMNS
# A tower is one sub-table: slot 0, the channel and slot 1. Sub-tables 0 and 1 end at the
# west side of the keep-out column, sub-tables 2 and 3 end at the east edge of the core.
proc tower_width {} {
    lassign [master_size fakeram_256x128] width
    expr {2 * $width + $::env(SLOT_CHANNEL)}
}

proc column_box {} {
    lassign [core_box] x0 y0 x1 y1
    lassign [keepout_box] kx0 ky0 kx1 ky1
    set clearance $::env(KEEPOUT_CLEARANCE)
    list [expr {$kx0 - $clearance}] $y0 [expr {$x1 - 2 * [tower_width]}] $y1
}

proc tower_x {sub} {
    lassign [core_box] x0 y0 x1 y1
    lassign [column_box] west y0 east y1
    set tower [tower_width]
    if {$sub < 2} {
        return [expr {$west - (2 - $sub) * $tower}]
    }
    expr {$east + ($sub - 2) * $tower}
}

# MACRO NAMES
# Entry macros are found by master and by the sub-table, bank and slot in their path,
# count macros by master and the first index in their path, which is their sub-table.
proc entry_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {![regexp {u_sub\D*(\d+)\D.*u_ram_b(\d)s(\d)} [$inst getName] -> sub bank slot]} {
            error "entry macro [$inst getName] has no sub-table, bank and slot in its name"
        }
        lappend found [list $inst $sub $bank $slot]
    }
    return $found
}

proc count_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        if {![regexp {(\d+)} [$inst getName] -> sub]} {
            error "count macro [$inst getName] has no sub-table index in its name"
        }
        lappend found [list $inst $sub]
    }
    return $found
}

# FREE SPANS
# The stretches of an edge that no macro reaches. Pins go only there, so that their wires
# reach the logic without running around a macro.
proc free_spans {edge} {
    lassign [core_box] x0 y0 x1 y1
    set reach 2.0
    set covered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] mx0 my0 mx1 my1
        switch $edge {
            left   { if {$mx0 - $x0 < $reach} { lappend covered [list $my0 $my1] } }
            right  { if {$x1 - $mx1 < $reach} { lappend covered [list $my0 $my1] } }
            bottom { if {$my0 - $y0 < $reach} { lappend covered [list $mx0 $mx1] } }
            top    { if {$y1 - $my1 < $reach} { lappend covered [list $mx0 $mx1] } }
        }
    }
    set start [expr {$edge in {left right} ? $y0 : $x0}]
    set end [expr {$edge in {left right} ? $y1 : $x1}]
    set spans {}
    foreach piece [lsort -real -index 0 $covered] {
        lassign $piece from to
        if {$from - $start > 1.0} {
            lappend spans [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$end - $start > 1.0} {
        lappend spans [list $start $end]
    }
    return $spans
}

proc span_near {spans target} {
    set best {}
    set best_distance 1e9
    foreach span $spans {
        lassign $span from to
        set distance [expr {$target < $from ? $from - $target : ($target > $to ? $target - $to : 0)}]
        if {$distance < $best_distance} {
            set best $span
            set best_distance $distance
        }
    }
    return $best
}
