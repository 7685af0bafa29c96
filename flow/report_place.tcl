source [file join [file dirname [info script]] geometry.tcl]
set asap7 $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $asap7/lib/NLDM/fakeram_256x128.lib
read_liberty $asap7/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $asap7/setRC.tcl
estimate_parasitics -placement

# SLACK
puts "== Setup at the slow corner, placement parasitics, ideal clocks"
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach group {clk pclk tck} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -path_group $group]
    foreach path $paths {
        puts [format "group %-5s worst %.1f ps" $group [get_property $path slack]]
    }
}

# PORTS
puts "== Worst setup slack at the ports"
foreach prefix {lkp_ lrn_ apb_ tap_ scan_} {
    set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
    if {[llength $inputs] == 0} continue
    set path [lindex [find_timing_paths -path_delay max -from $inputs -group_path_count 1] 0]
    if {$path ne ""} {
        puts [format "  from %-6s %8.1f ps" ${prefix}* [get_property $path slack]]
    }
}
foreach prefix {res_ lrn_ apb_ tap_ scan_} {
    set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
    if {[llength $outputs] == 0} continue
    set path [lindex [find_timing_paths -path_delay max -to $outputs -group_path_count 1] 0]
    if {$path ne ""} {
        puts [format "  to   %-6s %8.1f ps" ${prefix}* [get_property $path slack]]
    }
}

# FAILING ENDPOINTS BY UNIT
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split [string map {\\ {}} $pin] ./] 0]
    dict incr failing $unit
}
puts "== Failing endpoints by unit: [expr {[dict size $failing] == 0 ? "none" : ""}]"
foreach unit [lsort [dict keys $failing]] {
    puts [format "  %-16s %6d" $unit [dict get $failing $unit]]
}

puts "== Worst paths of clk"
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# DENSITY BY REGION
# Cell area over the free area (rows minus macros and keep-out) of each floorplan region.
lassign [core_box] x0 y0 x1 y1
lassign [keepout_box] kx0 ky0 kx1 ky1
lassign [column_box] column_west cy0 column_east cy1
lassign [master_size fakeram_256x128] entry_width entry_height
set band_low [expr {$y0 + $entry_height}]
set band_high [expr {$y1 - $entry_height}]
set regions [list \
    "west region" [list $x0 $y0 [tower_x 0] $y1] \
    "central band" [list [tower_x 0] $band_low $x1 $band_high] \
    "column north pocket" [list $column_west $band_high $column_east $y1] \
    "column south pocket" [list $column_west $y0 $column_east $band_low]]
for {set sub 0} {$sub < 4} {incr sub} {
    set channel_x0 [expr {[tower_x $sub] + $entry_width}]
    set channel_x1 [expr {$channel_x0 + $::env(SLOT_CHANNEL)}]
    lappend regions "sub-table $sub channel north" [list $channel_x0 $band_high $channel_x1 $y1]
    lappend regions "sub-table $sub channel south" [list $channel_x0 $y0 $channel_x1 $band_low]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

set block [ord::get_db_block]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend cells [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts "== Density by floorplan region"
foreach {name region} $regions {
    set free 0.0
    foreach row $row_boxes {
        set free [expr {$free + [overlap_area $row $region]}]
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap_area $cell $region]}]
    }
    puts [format "  %-28s free %8.0f um2  cells %8.0f um2  density %5.1f%%" $name $free $used \
        [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# THRESHOLD FLAVOURS
set flavours [dict create]
set total 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr total
    }
}
puts "== Cells by threshold flavour"
foreach flavour [lsort [dict keys $flavours]] {
    puts [format "  %-3s %7d  %5.1f%%" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}

# PORT REGISTERS
# Their clock arrival needs a clock tree; before it the clocks are ideal.
puts "== Port registers: clocks are ideal before the clock tree, so their arrival is not yet measured"
