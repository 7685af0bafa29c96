source [file join [file dirname [info script]] geometry.tcl]
lassign [core_box] x0 y0 x1 y1
lassign [keepout_box] kx0 ky0 kx1 ky1
lassign [column_box] column_west cy0 column_east cy1
lassign [master_size fakeram_256x128] entry_width entry_height
lassign [master_size fakeregfile_64x64] count_width count_height

# PIN TRACKS
# The macros' pins are M4 bars on one long edge. Each macro is moved down, never up, until its
# pins lie on M4 tracks, so that it stays inside the core and clear of its neighbour above;
# the south row is moved up instead.
set m4_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] origin lines step
set ::track_pitch [microns $step]
set ::track_offset [microns $origin]
proc first_pin_offset {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
        return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc place_on_track {inst x y orientation {round floor}} {
    set master_name [[$inst getMaster] getName]
    lassign [master_size $master_name] width height
    set pin [first_pin_offset $master_name]
    if {$orientation in {MX R180}} {
        set pin [expr {$height - $pin}]
    }
    set value [expr {($y + $pin - $::track_offset) / $::track_pitch}]
    set steps [expr {$round eq "floor" ? floor($value + 1e-6) : ceil($value - 1e-6)}]
    set y [expr {$::track_offset + $steps * $::track_pitch - $pin}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set clearance $::env(KEEPOUT_CLEARANCE)
if {$column_east - $kx1 < $clearance - 1e-6 || $kx0 - $column_west < $clearance - 1e-6} {
    error "keep-out column too narrow: [format %.2f [expr {$column_east - $column_west}]] um\
           for a keep-out of [expr {$kx1 - $kx0}] um and $clearance um clearance; widen the core"
}
if {[tower_x 0] < $x0} {
    error "sub-table 0 would start west of the core; widen the core"
}

# ENTRY MACROS
# Bank 0 along the north edge, bank 1 along the south edge. Slot 0 faces slot 1 across the
# channel, so slot 0 is mirrored to bring its pins to the east side. The north row is also
# flipped so that the control pins at the macro's top end face the central band.
set orientation {0,0 R180 0,1 MX 1,0 MY 1,1 R0}
foreach entry [entry_macros] {
    lassign $entry inst sub bank slot
    set x [expr {[tower_x $sub] + $slot * ($entry_width + $::env(SLOT_CHANNEL))}]
    set y [expr {$bank == 0 ? $y1 - $entry_height : $y0}]
    place_on_track $inst $x $y [dict get $orientation $bank,$slot] [expr {$bank == 0 ? "floor" : "ceil"}]
}

# COUNT MACROS
# In the north pocket of the keep-out column, two stacked on each side with their backs to
# the entry macros and their pins toward the count stage between them.
set ceiling [dict create 0 $y1 1 $y1]
foreach entry [lsort -integer -index 1 [count_macros]] {
    lassign $entry inst sub
    set east [expr {$sub >= 2}]
    set x [expr {$east ? $column_east - $count_width : $column_west}]
    place_on_track $inst $x [expr {[dict get $ceiling $east] - $count_height}] [expr {$east ? "R0" : "MY"}]
    # The next macro below keeps a row halo clear, because the M4 shapes at the two macros'
    # facing edges break the M4 spacing when they abut.
    dict set ceiling $east [expr {[microns [[$inst getBBox] yMin]] - $::env(MACRO_ROWS_HALO_Y)}]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
