# CLOCK ARRIVALS BY UNIT
# An analysis, not a check: the late clock arrival of clk at the clock pins of every register and
# macro, at the slow corner with the layout's parasitics, summed up by top-level unit (count,
# earliest, mean, latest in ps). It reads the same views as the skew check.
set asap7 $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $asap7/lib/NLDM/fakeram_256x128.lib
read_liberty $asap7/lib/NLDM/fakeregfile_64x64.lib
source [file join [file dirname [info script]] read_layout.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(LAYOUT_SPEF)

array set arrivals {}
set all {}
foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk" ni $clocks} continue
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        set unit (top)
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals($unit) $arrival
    lappend all $arrival
}
if {[llength $all] < 2} {
    puts "CLOCK ARRIVALS FAILED: [llength $all] clock pins of clk found"
    exit 1
}
proc summary {label values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    format "%-12s %6d %7.1f %7.1f %7.1f" $label [llength $values] [lindex $sorted 0] \
        [expr {$sum / [llength $values]}] [lindex $sorted end]
}
set out [open $::env(REPORT) w]
foreach line [list "Layout: $::env(LAYOUT_DEF), parasitics $::env(LAYOUT_SPEF), corner slow, clock clk, late arrival (ps)" \
        [format "%-12s %6s %7s %7s %7s" unit pins earliest mean latest]] {
    puts $out $line
}
foreach unit [lsort [array names arrivals]] {
    puts $out [summary $unit $arrivals($unit)]
}
puts $out [summary all $all]
close $out
