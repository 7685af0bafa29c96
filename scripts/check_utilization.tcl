source [file join [file dirname [info script]] read_layout.tcl]
set target $::env(UTILIZATION_TARGET)
set tolerance 1.0
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

# BAD CASE
# A copy with logic added until the cells fill the core by five points more than allowed.
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set extra [expr {($target + $tolerance + 5.0) / 100.0 * $core_area}]
    for {set i 0} {$i * [um2 $master] < $extra} {incr i} {
        odb::dbInst_create $block $master "extra_logic_$i"
    }
    puts "Added $i cells of [$master getName]"
    write_def $::env(BAD_DEF)
    exit 0
}

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    switch [cell_kind $inst] {
        macro { set macros [expr {$macros + [um2 [$inst getMaster]]}] }
        logic - tap { set cells [expr {$cells + [um2 [$inst getMaster]]}] }
    }
}
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
set passed [expr {abs($utilization - $target) <= $tolerance}]
write_report [list \
    "Layout: $::env(LAYOUT_DEF)" \
    [format "Core: %.0f um2" $core_area] \
    [format "Standard cells with taps: %.0f um2, macros: %.0f um2, fill and decap left out" $cells $macros] \
    [format "Utilization: %.1f%%, target %s%% within %.0f point" $utilization $target $tolerance] \
    [expr {$passed ? "UTILIZATION PASSED" : "UTILIZATION FAILED"}]] $passed
