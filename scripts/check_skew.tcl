set limit 60.0
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set asap7 $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
}
read_liberty $asap7/lib/NLDM/fakeram_256x128.lib
read_liberty $asap7/lib/NLDM/fakeregfile_64x64.lib
source [file join [file dirname [info script]] read_layout.tcl]

# BAD CASE
# A copy in which one register of clk gets its clock through six more buffers.
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} break
    }
    set pin "[$inst getName]/CLK"
    for {set i 0} {$i < 6} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
            -buffer_name late_clock_buffer_$i -net_name late_clock_$i
    }
    puts "Delayed the clock of [$inst getName] by six buffers"
    write_def $::env(BAD_DEF)
    exit 0
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(LAYOUT_SPEF)

# CLOCK ARRIVALS
# Skew here is the spread of the clock's arrival over the clock pins of every register and
# macro of clk, taken apart for the late and the early arrival, derates included.
set late {}
set early {}
foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk" ni $clocks} continue
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
if {[llength $late] < 2} {
    puts "SKEW FAILED: [llength $late] clock pins of clk found"
    exit 1
}
set lines [list "Layout: $::env(LAYOUT_DEF), parasitics $::env(LAYOUT_SPEF), corner $corner" \
    "Clock pins of clk at registers and macros: [llength $late]"]
set worst 0.0
foreach {name arrivals} [list late $late early $early] {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] first first_pin
    lassign [lindex $sorted end] last last_pin
    set skew [expr {$last - $first}]
    set worst [expr {max($worst, $skew)}]
    lappend lines [format "  %-5s arrival %6.1f to %6.1f ps, skew %5.1f ps (%s to %s)" $name $first $last $skew $first_pin $last_pin]
}
set passed [expr {$worst < $limit}]
lappend lines [format "Skew at %s: %.1f ps, limit under %.0f ps" $corner $worst $limit]
lappend lines [expr {$passed ? "SKEW PASSED" : "SKEW FAILED"}]
write_report $lines $passed
