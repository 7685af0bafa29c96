# MACRO CLOCK PINS
# An analysis for the records: every macro clock pin's late arrival and rise slew at the slow
# corner in the functional mode, its offset from the mean late arrival at the registers of clk,
# and the setup slack of the clock gate's enable where a gate drives the pin. The parasitics are
# the layout's SPEF, or estimated from placement before routing. With BASE set, each pin is
# compared with the same report of another layout.
set asap7 $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $asap7/lib/NLDM/fakeram_256x128.lib
read_liberty $asap7/lib/NLDM/fakeregfile_64x64.lib
source [file join [file dirname [info script]] read_layout.tcl]

# PARASITICS
if {$::env(LAYOUT_SPEF) ne ""} {
    set source "parasitics $::env(LAYOUT_SPEF)"
    read_spef $::env(LAYOUT_SPEF)
} else {
    set source "parasitics estimated from placement"
    source $asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(LAYOUT_SPEF) eq ""} {
    estimate_parasitics -placement
}

# BASE REPORT
array set base {}
if {[info exists ::env(BASE)] && $::env(BASE) ne ""} {
    set in [open $::env(BASE)]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 6 && [string is double [lindex $line 1]]} {
            set base([lindex $line 0]) [lrange $line 1 3]
        }
    }
    close $in
    if {[array size base] == 0} {
        puts "MACRO CLOCK PINS FAILED: no pin read from $::env(BASE)"
        exit 1
    }
}

# REGISTERS
set sum 0.0
set registers 0
foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr registers
}
if {$registers == 0} {
    puts "MACRO CLOCK PINS FAILED: no register clock pin of clk"
    exit 1
}
set mean [expr {$sum / $registers}]

# PINS
set lines [list "Layout: $::env(LAYOUT_DEF), $source, corner slow, mode func, times in ps" \
    [format "Mean late arrival at the %d register clock pins of clk: %.1f" $registers $mean] \
    [format "%-32s %8s %8s %8s %-44s %8s" pin arrival slew offset gate enable_slack]]
set count 0
set worst_change 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk rclk wclk} {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]

        # Gate behind the pin's buffer
        set gate -
        set slack -
        set driver [[$inst findITerm $pin_name] getNet]
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set cell [$iterm getInst]
            if {[regexp {^BUF} [[$cell getMaster] getName]]} {
                foreach up [[[$cell findITerm A] getNet] getITerms] {
                    if {[$up getIoType] eq "OUTPUT" && [string match ICG* [[[$up getInst] getMaster] getName]]} {
                        set cell [$up getInst]
                    }
                }
            }
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set gate [$cell getName]
                set paths [find_timing_paths -to [get_pins "$gate/ENA"] -path_delay max]
                if {[llength $paths] == 0} {
                    puts "MACRO CLOCK PINS FAILED: no timed path to $gate/ENA"
                    exit 1
                }
                set slack [format %.1f [get_property [lindex $paths 0] slack]]
            }
        }
        set offset [expr {$arrival - $mean}]
        set line [format "%-32s %8.1f %8.1f %8.1f %-44s %8s" $name $arrival $slew $offset $gate $slack]
        if {[info exists base($name)]} {
            lassign $base($name) base_arrival base_slew base_offset
            set change [expr {$offset - $base_offset}]
            append line [format "   base %8.1f %8.1f %8.1f  offset change %+6.1f" $base_arrival $base_slew $base_offset $change]
            if {abs($change) > abs($worst_change)} {
                set worst_change $change
            }
        } elseif {[array size base] > 0} {
            puts "MACRO CLOCK PINS FAILED: $name is not in $::env(BASE)"
            exit 1
        }
        lappend lines $line
        incr count
    }
}
if {$count != 24} {
    puts "MACRO CLOCK PINS FAILED: $count macro clock pins found, expected 24"
    exit 1
}
if {[array size base] > 0} {
    lappend lines [format "Largest change of the offset from the registers against the base: %+.1f ps" $worst_change]
}
set out [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
