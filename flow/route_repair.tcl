# SCAN ENABLE AT THE CLOCK GATES
# Timing repair sizes the clock gates up after the tree, and the buffers of their test enables
# stay behind: every mode holds scan_en by case analysis, so its nets carry no slew for the
# repairs. The case analysis is lifted while the nets are buffered again on the global routes,
# and then set back to each mode's value as its constraints give it.
set held {func 0 scan_shift 1 scan_capture 0}
foreach {mode value} $held {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
global_route -start_incremental
repair_design -case_ports
detailed_placement
global_route -end_incremental
foreach {mode value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode func
