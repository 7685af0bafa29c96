# MACRO PATHS
# An analysis for the records: the worst setup path that each kind of macro launches and
# receives, at the slow corner in the functional mode with the layout's parasitics.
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

set lines [list "Layout: $::env(LAYOUT_DEF), parasitics $::env(LAYOUT_SPEF), corner slow, mode func, setup, times in ps" \
    [format "%-24s %8s  %s" group slack path]]
foreach {label kind direction} {
    "entry macros launch" fakeram_256x128 from
    "count macros launch" fakeregfile_64x64 from
    "entry macros receive" fakeram_256x128 to
    "count macros receive" fakeregfile_64x64 to
} {
    set macros [get_cells -hierarchical -filter "ref_name == $kind"]
    if {$direction eq "from"} {
        set pins [get_pins -of_objects $macros -filter "direction == output"]
        set paths [find_timing_paths -from $pins -path_delay max]
    } else {
        set pins [get_pins -of_objects $macros -filter "direction == input"]
        set paths [find_timing_paths -to $pins -path_delay max]
    }
    if {[llength $paths] == 0} {
        puts "MACRO PATHS FAILED: no path for $label"
        exit 1
    }
    set path [lindex $paths 0]
    lappend lines [format "%-24s %8.1f  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set out [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
