# The tester runs all three clocks at 100 MHz in phase, so they are timed as one synchronous group.
set ::clock_periods {clk 10000 pclk 10000 tck 10000}
set ::scan_timing 1
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# CASE ANALYSIS
# The chains capture
set_case_analysis 0 [get_ports scan_en]
# Scan mode is set. The TAP's scan-mode buffer carries the flop's true value.
set_case_analysis 1 [get_pins {u_tap.u_scan_mode_buffer.u_buf/Y}]

source [file join $constraints ports.tcl]
