source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set flow_dir [file dirname [info script]]
source [file join $flow_dir geometry.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join $flow_dir timing_modes.tcl]

# PARASITICS
# The routed wires, extracted as the final report extracts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef $spef

proc report_hold {when} {
    foreach mode {func scan_shift scan_capture} {
        set_mode $mode
        puts "ECO hold: $mode, $when"
        report_worst_slack -min -digits 2
    }
    set_mode func
}
report_hold "before repair"

# HOLD REPAIR
# Global route could only estimate the short scan hops into gated branches, which lost up to
# 5 ps to their routed wires. They are repaired here against the extracted wires.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
# A hold buffer may not take a path's setup slack below the setup margin, so that the ECO gives
# no setup away on the learning port's input paths, which need hold buffers too.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "ECO hold: [llength $added] buffers added"

# ROOM FOR THE BUFFERS
# The rows hold decap almost everywhere, so the decap cells next to each new buffer are taken
# out, and every older cell is locked while the buffers are legalized.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {20 * $site_width}]
array set decap_rows {}
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        lappend decap_rows([[$inst getBBox] yMin]) $inst
    }
}
set freed 0
foreach inst $added {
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
puts "ECO hold: $freed decap cells taken out beside the buffers"
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [dict get $before $name]
    }
}
check_placement

# DECAP GIVEN BACK
source [file join $flow_dir decap.tcl]

# ROUTES
# The nets of the new buffers lose their old wires and are routed again.
set touched {}
foreach inst $added {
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
puts [format "ECO hold: %d nets routed again" [dict size $touched]]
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
report_hold "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
