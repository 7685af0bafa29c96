# REGISTERS HELD
# The floorplan step removes logic that drives nothing, and the wrappers' observation flops
# drive nothing until the scan chains are stitched. Every register is held for that step,
# since synthesis already kept exactly those of the source; the floorplan hook frees them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch true
        incr held
    }
}
puts "Registers held through dead-logic removal: $held"

# SCAN-MODE BUFFER
# The constraints hold scan mode by case analysis on this buffer's output pin, so buffer
# removal and sizing must leave it in place for the whole flow.
set mode_buffer [[ord::get_db_block] findInst u_tap.u_scan_mode_buffer.u_buf]
if {$mode_buffer eq "NULL"} {
    error "no scan-mode buffer u_tap.u_scan_mode_buffer.u_buf in the netlist"
}
$mode_buffer setDoNotTouch true

# WRITE-ENABLE BUFFERS
# Each entry macro's write enable comes through a kit buffer whose output net the observation
# flops read. Neither the buffer nor that net may change, or a repair could put a cell between
# the observed net and the pin again.
set pin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *.u_we_buffer.u_buf [$inst getName]]} continue
    $inst setDoNotTouch true
    [[$inst findITerm Y] getNet] setDoNotTouch true
    incr pin_buffers
}
if {$pin_buffers != 16} {
    error "found $pin_buffers write-enable buffers of the entry macros, expected 16"
}
puts "Write-enable buffers held: $pin_buffers"
