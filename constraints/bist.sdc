# BIST runs at the functional clocks, with the collars and the controller timed as clk logic.
set ::clock_periods {clk 750 pclk 5000 tck 20000}
set ::scan_timing 0
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# CASE ANALYSIS
# Scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Scan mode is clear. The TAP's scan-mode buffer carries the flop's true value.
set_case_analysis 0 [get_pins {u_tap.u_scan_mode_buffer.u_buf/Y}]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
