# HELD NETS
# Timing repair sizes the clock gates up after the tree, and the buffers of their test enables
# stay behind: every mode holds scan_en by case analysis, so its nets carry no slew for the
# repairs. The scan-mode level from the TAP's mode buffer is held the same way and fans out to
# every collar's observation gate and read bypass. The case analysis is lifted while both nets
# are buffered again on the global routes, and then set back to each mode's value as its
# constraints give it.
set mode_level [get_pins u_tap.u_scan_mode_buffer.u_buf/Y]
set held {func 0 0 scan_shift 1 1 scan_capture 0 1}
foreach {mode enable level} $held {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $mode_level
}
global_route -start_incremental
repair_design -case_ports
detailed_placement
global_route -end_incremental
foreach {mode enable level} $held {
    set_mode $mode
    set_case_analysis $enable [get_ports scan_en]
    set_case_analysis $level $mode_level
}
set_mode func
