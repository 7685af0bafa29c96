source [file join [file dirname [info script]] geometry.tcl]
global current_bins window hot_units
set block [ord::get_db_block]

# DECAP CELLS
# Capacitance of each cell in fF, from the gate area of its transistors (three fins each) at
# the input capacitance of an inverter with the same fins.
set decap_cells {
    DECAPx10_ASAP7_75t_R 6.20
    DECAPx6_ASAP7_75t_R  3.72
    DECAPx4_ASAP7_75t_R  2.48
    DECAPx2_ASAP7_75t_R  1.24
    DECAPx1_ASAP7_75t_R  0.62
}
set target_ff [expr {$::env(DECAP_TARGET_PF) * 1000.0}]
set window $::env(DECAP_WINDOW)

# CURRENT MAP
# A weight for each cell by what it switches at the clock edge: the leaves of the clock tree
# most, then the CAM compare, the hash units, the entry compare in the channels and the count
# stage, then the rest of the logic. The weights are summed in bins of one window.
set hot_units {u_cam.* u_lookup.* u_learn.* u_sub* u_engine.*}
proc in_hot_unit {name} {
    foreach pattern $::hot_units {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc is_clock_leaf {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
                return 1
            }
        }
    }
    return 0
}
array set current_bins {}
set leaves 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set cell [$master getName]
    if {[regexp {^(BUF|INV|ICG)} $cell] && [is_clock_leaf $inst]} {
        set weight 8.0
        incr leaves
    } elseif {[in_hot_unit $name] || [regexp {^(SDF|DFF)} $cell]} {
        set weight 1.0
    } else {
        set weight 0.25
    }
    lassign [center $inst] x y
    set key "[expr {int($x / $window)}],[expr {int($y / $window)}]"
    if {![info exists current_bins($key)]} {
        set current_bins($key) 0.0
    }
    set current_bins($key) [expr {$current_bins($key) + $weight}]
}
proc current_near {x y} {
    set bx [expr {int($x / $::window)}]
    set by [expr {int($y / $::window)}]
    set total 0.0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[info exists ::current_bins($key)]} {
                set total [expr {$total + $::current_bins($key)}]
            }
        }
    }
    return $total
}

# GAPS
# The free stretches of every row between the placed cells, in sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
array set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set cells {}
    if {[info exists row_cells($y)]} {
        set cells [lsort -integer -index 0 $row_cells($y)]
    }
    lappend cells [list [$box xMax] [$box xMax]]
    foreach cell $cells {
        lassign $cell cx0 cx1
        if {$cx1 <= [$box xMin]} continue
        set start [expr {max($x, [$box xMin])}]
        set end [expr {min($cx0, [$box xMax])}]
        set sites [expr {($end - $start) / $site_width}]
        if {$sites >= 4} {
            set mid [microns [expr {($start + $end) / 2}]]
            set current [current_near $mid [microns $y]]
            lappend gaps [list $current $start $y $sites [$row getOrient]]
        }
        set x [expr {max($x, $cx1)}]
    }
}

# INSERTION
# Gaps are filled from the highest current down, each with the widest cells that fit, until
# the planned capacitance is placed. The rest of the free rows gets filler after routing.
set masters {}
foreach {name capacitance} $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
# Decap already placed counts toward the plan, so that the hold repair after routing can give
# back what it takes for its buffers.
set placed_ff 0.0
set count 0
array set capacitance_of {}
foreach {name capacitance} $decap_cells {
    set capacitance_of($name) $capacitance
}
foreach inst [$block getInsts] {
    if {![regexp {^decap_(\d+)$} [$inst getName] -> number]} continue
    set placed_ff [expr {$placed_ff + $capacitance_of([[$inst getMaster] getName])}]
    set count [expr {max($count, $number + 1)}]
}
set before_ff $placed_ff
set first $count
set filled_gaps 0
set lowest_current {}
foreach gap [lsort -real -decreasing -index 0 $gaps] {
    if {$placed_ff >= $target_ff} break
    lassign $gap current x y sites orient
    foreach entry $masters {
        lassign $entry master width capacitance
        while {$sites >= $width && $placed_ff < $target_ff} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width * $site_width}]
            set sites [expr {$sites - $width}]
            set placed_ff [expr {$placed_ff + $capacitance}]
            incr count
        }
    }
    incr filled_gaps
    set lowest_current $current
}
global_connect
puts "Decap: [expr {$count - $first}] cells added to [format %.1f [expr {$before_ff / 1000.0}]] pF, [format %.1f [expr {$placed_ff / 1000.0}]] pF of [format %.1f [expr {$target_ff / 1000.0}]] pF planned, in $filled_gaps of [llength $gaps] gaps, $leaves clock leaves weighted"
puts "Decap: gaps filled down to a current weight of $lowest_current in a [expr {3 * $window}] um square"
if {$placed_ff < $target_ff} {
    error "the free rows hold only [format %.1f [expr {$placed_ff / 1000.0}]] pF of decap"
}
