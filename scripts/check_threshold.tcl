source [file join [file dirname [info script]] read_layout.tcl]
set limit 32.0

proc flavour {inst} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        error "cell [$inst getName] of [[$inst getMaster] getName] has no threshold flavour in its name"
    }
    return $flavour
}

# BAD CASE
# A copy with two cells in five made SLVT where the kit has the same cell in that flavour.
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    set i 0
    set swapped 0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ne "logic" || [incr i] % 5 >= 2} continue
        set name [[$inst getMaster] getName]
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "Made $swapped cells SLVT"
    write_def $::env(BAD_DEF)
    exit 0
}

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "logic"} continue
    dict incr counts [flavour $inst]
    incr total
}
set lines [list "Layout: $::env(LAYOUT_DEF)" "Cells without fill, decap, taps and macros: $total"]
foreach name [lsort [dict keys $counts]] {
    lappend lines [format "  %-3s %7d  %5.1f%%" $name [dict get $counts $name] [expr {100.0 * [dict get $counts $name] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$share <= $limit}]
lappend lines [format "SLVT: %.1f%% of cells, limit %.0f%%" $share $limit]
lappend lines [expr {$passed ? "THRESHOLD FLAVOURS PASSED" : "THRESHOLD FLAVOURS FAILED"}]
write_report $lines $passed
