source [file join [file dirname [info script]] read_layout.tcl]
set limit 7.0

# Hold repair names the buffers that it adds hold followed by a number, and keeps the name when
# it resizes them.
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# BAD CASE
# A copy with hold buffers added until they take two points more than the limit.
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    set logic 0.0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] eq "logic"} {
            set logic [expr {$logic + [um2 [$inst getMaster]]}]
        }
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set extra [expr {($limit + 2.0) / 100.0 * $logic / (1.0 - ($limit + 2.0) / 100.0)}]
    for {set i 0} {$i * [um2 $master] < $extra} {incr i} {
        odb::dbInst_create $block $master "hold[expr {9000000 + $i}]"
    }
    puts "Added $i hold buffers"
    write_def $::env(BAD_DEF)
    exit 0
}

set logic 0.0
set hold 0.0
set count 0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "logic"} continue
    set area [um2 [$inst getMaster]]
    set logic [expr {$logic + $area}]
    if {[is_hold_buffer $inst]} {
        set hold [expr {$hold + $area}]
        incr count
    }
}
set share [expr {100.0 * $hold / $logic}]
set passed [expr {$share < $limit}]
write_report [list \
    "Layout: $::env(LAYOUT_DEF)" \
    [format "Cell area: %.0f um2, without fill, decap, taps and macros" $logic] \
    [format "Hold buffers: %d cells, %.0f um2" $count $hold] \
    [format "Share: %.2f%% of cell area, limit under %.0f%%" $share $limit] \
    [expr {$passed ? "HOLD BUFFERS PASSED" : "HOLD BUFFERS FAILED"}]] $passed
