source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set flow_dir [file dirname [info script]]
source [file join $flow_dir geometry.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires, extracted as the final report extracts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef $spef

# MODES
# Read after the extraction, so that the port reference is chosen on the routed wires. The scenes
# that the modes add then need the parasitics once more.
source [file join $flow_dir timing_modes.tcl]
read_spef $spef

proc report_slack {when} {
    puts "ECO: func, $when"
    report_worst_slack -max -digits 2
    foreach mode {func scan_shift scan_capture} {
        set_mode $mode
        puts "ECO: $mode, $when"
        report_worst_slack -min -digits 2
    }
    set_mode func
}
report_slack "before repair"

# WHAT THE REPAIRS CHANGE
# Each cell's master and place before the repairs. A cell that is new, resized or moved
# afterwards makes room for itself and has its nets routed again.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set before [cell_states $block]
# The nets of a cell that a repair removes are known only before it: each net's pins are kept,
# so that a net whose pins differ afterwards is routed again too.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins $block]

# The repairs keep to the flow's list of cells not to use, as every stage of the flow does.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# SETUP REPAIR
# Sizing and threshold swaps bring every path up to the setup margin against the extracted
# wires, where the flow before routing could only estimate them. No gate is copied, and the
# clock tree is left as it is.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_last_gasp -verbose

# HOLD REPAIR
# Global route could only estimate the short scan hops into gated branches, which lost up to
# 5 ps to their routed wires. They are repaired here against the extracted wires. A hold buffer
# may not take a path's setup slack below the setup margin.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set changed {}
set changed_names [dict create]
set counts [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr counts added
    } else {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            dict incr counts resized
        } elseif {$location ne [$inst getLocation]} {
            dict incr counts moved
        } else {
            continue
        }
    }
    lappend changed $inst
    dict set changed_names $name 1
}
set removed [expr {[dict size $before] + [dict get $counts added] - [llength [$block getInsts]]}]
puts [format "ECO: %d cells added, %d resized, %d moved, %d removed" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $removed]

# ROOM FOR THE CHANGED CELLS
# The rows hold decap almost everywhere, so the decap cells next to each changed cell are taken
# out, and every other cell is locked while the changed cells are legalized.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {20 * $site_width}]
array set decap_rows {}
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        lappend decap_rows([[$inst getBBox] yMin]) $inst
    }
}
set freed 0
foreach inst $changed {
    set box [$inst getBBox]
    set row [$box yMin]
    if {![info exists decap_rows($row)]} continue
    set kept {}
    foreach other $decap_rows($row) {
        set obox [$other getBBox]
        if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} {
            lappend kept $other
            continue
        }
        odb::dbInst_destroy $other
        incr freed
    }
    set decap_rows($row) $kept
}
puts "ECO: $freed decap cells taken out beside the changed cells"
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && ![dict exists $changed_names $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement

# DECAP GIVEN BACK
source [file join $flow_dir decap.tcl]

# ROUTES
# The nets of the changed cells, and every net whose pins changed, lose their old wires and are
# routed again.
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
puts [format "ECO: %d nets routed again" [dict size $touched]]
if {![file exists $drc_report]} {
    error "the ECO route wrote no violation report"
}
set violations [regexp -all {violation type} [read [open $drc_report]]]
if {$violations > 0} {
    error "the ECO route left $violations violations ($drc_report)"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_slack "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
