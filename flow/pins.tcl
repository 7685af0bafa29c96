source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
lassign [core_box] x0 y0 x1 y1

proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc constrain {edge span patterns} {
    lassign $span from to
    set names [ports_named $patterns]
    if {[llength $names] == 0} {
        error "no ports match $patterns"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge [expr {$from + 0.5}] [expr {$to - 0.5}]]
    puts "Pins: [llength $names] of $patterns on $edge [format %.1f-%.1f $from $to] um"
}

lassign [column_box] column_west cy0 column_east cy1
set center_x [expr {($x0 + $x1) / 2}]
set center_y [expr {($y0 + $y1) / 2}]

# LOOKUP AND RESULTS
# Requests enter the west region at mid height; results leave through the central band.
set west_span [span_near [free_spans left] $center_y]
lassign $west_span from to
set half [expr {min(45.0, ($to - $from) / 2)}]
constrain left [list [expr {$center_y - $half}] [expr {$center_y + $half}]] {lkp_*}
constrain right [span_near [free_spans right] $center_y] {res_*}

# LEARNING PORT
# Above the west region, where the learning front end sits.
constrain top [span_near [free_spans top] $x0] {lrn_*}

# APB, TAP, CLOCKS AND RESETS
# The south pocket of the keep-out column holds the APB slave and the TAP. The core clock
# enters at the free stretch of the south edge nearest its middle, a sub-table channel.
set south_pocket [span_near [free_spans bottom] [expr {($column_west + $column_east) / 2}]]
constrain bottom $south_pocket {apb_* tap_* tck trst_n pclk presetn rst_n}
lassign [span_near [free_spans bottom] $center_x] from to
set clock_x [expr {$center_x < $from ? $from + 1.0 : ($center_x > $to ? $to - 1.0 : $center_x)}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] -force_to_die_boundary
puts "Pins: clk at [format %.2f $clock_x] um on the south edge"

# SCAN
# Under the west region; the stitch later moves each chain's ports next to its two ends.
constrain bottom [span_near [free_spans bottom] $x0] {scan_*}
