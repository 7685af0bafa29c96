source [file join [file dirname [info script]] geometry.tcl]
global segments segments_by_y demand window island_width row_height site_width islands keepout margin
set block [ord::get_db_block]

# ISLAND CONTENTS
# Each island holds the gates of a small metal-only fix and two scan flops of the design's own
# kind. The kit has no two-input mux, so AO22 with a spare inverter on the select stands in.
set island_cells {
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  2
    sdfh  SDFHx1_ASAP7_75t_R  2
    tiehi TIEHIx1_ASAP7_75t_L 1
}
set tie_low TIELOx1_ASAP7_75t_L
set tie_low_cells 2
set island_rows 2

set pitch $::env(SPARE_PITCH)
set search $::env(SPARE_SEARCH)
set window $::env(SPARE_WINDOW)
set reach $::env(SPARE_REACH)
set cover [expr {$reach - $::env(SPARE_COVER_MARGIN)}]
set margin $::env(SPARE_KEEPOUT_MARGIN)
set keepout [keepout_box]

# FREE ROW SEGMENTS
# The rows are already cut around the macros and the keep-out, so every row segment is
# standard-cell area.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [$row getOrient]]
}

proc master_width {name} {
    lindex [master_size $name] 0
}

set island_width 0.0
foreach {kind master count} $island_cells {
    set island_width [expr {$island_width + $count * [master_width $master]}]
}
set island_width [expr {$island_width + $tie_low_cells * [master_width $tie_low]}]
set island_width [expr {ceil($island_width / $island_rows / $site_width + 2) * $site_width}]
set island_height [expr {$island_rows * $row_height}]

# ROUTING DEMAND
# Each net spreads its half-perimeter wire length evenly over its bounding box, summed in bins
# of one window (the RUDY estimate). Islands go to the spot of least demand near their grid
# point, so that they stay out of the places where global route will be tight.
array set demand {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set nx0 [microns [tcl::mathfunc::min {*}$xs]]
    set nx1 [expr {max([microns [tcl::mathfunc::max {*}$xs]], $nx0 + $window)}]
    set ny0 [microns [tcl::mathfunc::min {*}$ys]]
    set ny1 [expr {max([microns [tcl::mathfunc::max {*}$ys]], $ny0 + $window)}]
    set per_area [expr {(($nx1 - $nx0) + ($ny1 - $ny0)) / (($nx1 - $nx0) * ($ny1 - $ny0))}]
    for {set bx [expr {int($nx0 / $window)}]} {$bx <= int($nx1 / $window)} {incr bx} {
        set overlap_x [expr {min($nx1, ($bx + 1) * $window) - max($nx0, $bx * $window)}]
        if {$overlap_x <= 0} continue
        for {set by [expr {int($ny0 / $window)}]} {$by <= int($ny1 / $window)} {incr by} {
            set overlap_y [expr {min($ny1, ($by + 1) * $window) - max($ny0, $by * $window)}]
            if {$overlap_y <= 0} continue
            set key $bx,$by
            if {![info exists demand($key)]} {
                set demand($key) 0.0
            }
            set demand($key) [expr {$demand($key) + $per_area * $overlap_x * $overlap_y}]
        }
    }
}
proc routing_demand {x y} {
    set bx [expr {int($x / $::window)}]
    set by [expr {int($y / $::window)}]
    set total 0.0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[info exists ::demand($key)]} {
                set total [expr {$total + $::demand($key)}]
            }
        }
    }
    return $total
}

# The busiest tenth of the block is left free of islands.
set sums [lsort -real [lmap key [array names demand] {
    lassign [split $key ,] bx by
    routing_demand [expr {($bx + 0.5) * $window}] [expr {($by + 0.5) * $window}]
}]]
set demand_limit [lindex $sums [expr {int(0.9 * [llength $sums])}]]

# CANDIDATE SPOTS
# The lower left corner of an island on two whole rows of one segment pair, on the site grid.
# Around the keep-out the lower layers are blocked and routing is tightest, so islands keep a
# margin from it.
proc near_keepout {x y} {
    lassign $::keepout kx0 ky0 kx1 ky1
    expr {$x + $::island_width > $kx0 - $::margin && $x < $kx1 + $::margin &&
          $y + 2 * $::row_height > $ky0 - $::margin && $y < $ky1 + $::margin}
}
proc spot_near {x y radius} {
    set found {}
    foreach segment $::segments {
        lassign $segment sx0 sy sx1
        if {abs($sy - $y) > $radius} continue
        set left $sx0
        set right [expr {$sx1 - $::island_width}]
        foreach other $::segments_by_y([format %.3f [expr {$sy + $::row_height}]]) {
            lassign $other ox0 oy ox1
            if {$ox1 - $ox0 < $::island_width} continue
            set from [expr {max($left, $ox0)}]
            set to [expr {min($right, $ox1 - $::island_width)}]
            if {$to < $from} continue
            set step [expr {max($::site_width, $radius / 4.0)}]
            for {set cx $from} {$cx <= $to + 1e-6} {set cx [expr {$cx + $step}]} {
                set snapped [expr {$sx0 + round(($cx - $sx0) / $::site_width) * $::site_width}]
                set distance [expr {hypot($snapped + $::island_width / 2 - $x, $sy + $::row_height - $y)}]
                if {$distance > $radius} continue
                if {[near_keepout $snapped $sy]} continue
                lappend found [list $snapped $sy $distance]
            }
        }
    }
    return $found
}
array set segments_by_y {}
foreach segment $segments {
    lassign $segment sx0 sy sx1
    lappend segments_by_y([format %.3f $sy]) $segment
}
foreach segment $segments {
    set above [format %.3f [expr {[lindex $segment 1] + $row_height}]]
    if {![info exists segments_by_y($above)]} {
        set segments_by_y($above) {}
    }
}

# GRID
# One island per grid point that has standard-cell area outside the busiest tenth within the
# search radius, at the candidate spot of least routing demand around the island's centre. Points that fall on a macro
# or the keep-out find the nearest channel or band, and a spot too close to a chosen island
# is dropped.
lassign [core_box] x0 y0 x1 y1
set islands {}
for {set gy [expr {$y0 + $pitch / 2.0}]} {$gy < $y1} {set gy [expr {$gy + $pitch}]} {
    for {set gx [expr {$x0 + $pitch / 2.0}]} {$gx < $x1} {set gx [expr {$gx + $pitch}]} {
        set best {}
        set best_score 1e18
        foreach spot [spot_near $gx $gy $search] {
            lassign $spot sx sy distance
            set local [routing_demand [expr {$sx + $island_width / 2}] [expr {$sy + $row_height}]]
            if {$local > $demand_limit} continue
            set score [expr {$local * (1.0 + $distance / $search)}]
            if {$score < $best_score} {
                set best $spot
                set best_score $score
            }
        }
        if {$best eq ""} continue
        lassign $best sx sy
        set crowded 0
        foreach island $islands {
            lassign $island ix iy
            if {hypot($ix - $sx, $iy - $sy) < $pitch / 2.0} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend islands [list $sx $sy]
        }
    }
}

# COVERAGE
# Every register and every macro's pin group must have an island within reach. A register or
# pin group left out gets an island at the nearest free spot, found the same way. Registers
# still move in the repairs after placement, so they are covered here with a margin where a spot
# within it is free.
proc register_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lappend points [list [$inst getName] {*}[center $inst]]
    }
    return $points
}
proc pin_group_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $xs] == 0} continue
        lappend points [list "[$inst getName] pins" \
            [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }
    return $points
}
proc nearest_island {x y} {
    set best 1e9
    foreach island $::islands {
        lassign $island ix iy
        set distance [expr {hypot($ix + $::island_width / 2 - $x, $iy + $::row_height - $y)}]
        set best [expr {min($best, $distance)}]
    }
    return $best
}
set added 0
set busy 0
foreach point [concat [register_points] [pin_group_points]] {
    lassign $point name x y
    if {[nearest_island $x $y] <= $cover} continue
    set spots {}
    foreach radius [list $cover $reach] {
        foreach spot [spot_near $x $y $radius] {
            lassign $spot sx sy distance
            set local [routing_demand [expr {$sx + $island_width / 2}] [expr {$sy + $row_height}]]
            lappend spots [list $sx $sy [expr {$local > $demand_limit}] $distance]
        }
        if {[llength $spots] > 0} break
    }
    if {[llength $spots] == 0} {
        error "no free spot for a spare island within $reach um of $name"
    }
    set spot [lindex [lsort -integer -index 2 [lsort -real -index 3 $spots]] 0]
    lappend islands [lrange $spot 0 1]
    if {[lindex $spot 2]} {
        puts "Spare island for $name at [lrange $spot 0 1] lies in the busiest tenth"
        incr busy
    }
    incr added
}

# PLACEMENT
# The cells of an island fill its rows from the west. Every input goes to one of the island's
# tie-low cells, and the flops' clocks too, so that the spares stay off the clock tree and out
# of every timing path. Instances and tie nets are held against repair and buffer removal.
proc orient_at {x y} {
    foreach segment $::segments {
        lassign $segment sx0 sy sx1 orient
        if {abs($sy - $y) < 1e-3 && $x >= $sx0 - 1e-3 && $x < $sx1} {
            return $orient
        }
    }
    error "no row at $x $y"
}
set islands [lsort -real -index 0 [lsort -real -index 1 $islands]]
set number 0
set cells 0
foreach island $islands {
    lassign $island ix iy
    set tag [format %02d $number]
    set slots {}
    foreach {kind master count} $island_cells {
        for {set i 0} {$i < $count} {incr i} {
            lappend slots [list spare_${tag}_${kind}_$i $master]
        }
    }
    for {set i 0} {$i < $tie_low_cells} {incr i} {
        lappend slots [list spare_${tag}_tielo_$i $tie_low]
    }
    set row 0
    set x $ix
    set low_nets {}
    set placed {}
    foreach slot $slots {
        lassign $slot name master
        set width [master_width $master]
        if {$x + $width > $ix + $island_width + 1e-6} {
            incr row
            set x $ix
        }
        set y [expr {$iy + $row * $row_height}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient [orient_at $x $y]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        lappend placed $inst
        set x [expr {$x + $width}]
        incr cells
    }
    foreach inst $placed {
        if {[[$inst getMaster] getName] ne $tie_low} continue
        set net [odb::dbNet_create $block [string map {tielo low} [$inst getName]]]
        [$inst findITerm L] connect $net
        lappend low_nets $net
    }
    set next 0
    foreach inst $placed {
        set master [$inst getMaster]
        if {[string match TIE* [$master getName]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            [$inst findITerm [$mterm getName]] connect [lindex $low_nets [expr {$next % $tie_low_cells}]]
            incr next
        }
    }
    foreach inst $placed {
        $inst setDoNotTouch true
    }
    foreach net $low_nets {
        $net setDoNotTouch true
    }
    incr number
}
puts "Spare islands: $number ($added added for reach, $busy of them in the busiest tenth), $cells cells, [format %.2f $island_width] x [format %.2f $island_height] um each"
