lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The slow corner of every threshold flavour, macros last because the first file sets the units.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the flow, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 8

# REGISTERS
# Every register of the source keeps its name and polarity, so that the layout and the
# checks of the source pair them one to one.
set_register_policy keep
set_keep_registers

# STRUCTURE
# The bucket hashes are written as a serial CRC, which maps to XOR chains some 45 gates deep;
# rebuilt as parity trees they fit the clock. The modules stay as groups of cells, optimized
# across their borders, so that every cell carries the path of its unit.
set_design_rules -same_polarity -rebuild {parities chains}
set_keep_hierarchy -all -across

# SOURCES
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt

# CELLS BY UNIT
# The first level of each cell's path names its unit; the suffix names its threshold flavour.
set cells [dict create]
set flops [dict create]
set flavours [dict create]
set total 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour] && ![string match fake* $cell]} continue
    set unit [expr {[string first . $name] > 0 ? [string range $name 0 [expr {[string first . $name] - 1}]] : "(top)"}]
    dict incr cells $unit
    if {[regexp {^(DFF|SDF|DLL|DHL)} $cell]} {
        dict incr flops $unit
    }
    if {[info exists flavour]} {
        dict incr flavours $flavour
        unset flavour
    }
    incr total
}
close $netlist
set report [open $out_dir/unit_counts.txt w]
puts $report [format "%-16s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-16s %8d %8d" $unit [dict get $cells $unit] [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]]
}
puts $report [format "%-16s %8d" total $total]
foreach flavour [lsort [dict keys $flavours]] {
    puts $report [format "flavour %-3s %8d cells %5.1f%%" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
close $report
