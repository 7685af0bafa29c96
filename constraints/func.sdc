set ::clock_periods {clk 750 pclk 5000 tck 20000}
set ::scan_timing 0
set constraints [file dirname [info script]]
# The flow reads a copy of this file from its results folder, so the shared files are then found
# beside the original that SDC_FILE names.
if {![file exists [file join $constraints clocks.tcl]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints clocks.tcl]

# CASE ANALYSIS
# Scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Scan mode is clear. The TAP's scan-mode buffer carries the flop's true value.
set_case_analysis 0 [get_pins {u_tap.u_scan_mode_buffer.u_buf/Y}]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
