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

# ENABLE BUFFERS
# Each entry macro's write enable, and each count macro's read and write enables, come through a
# kit buffer whose output net the observation flops read. Neither the buffer nor that net may
# change, or a repair could put a cell between the observed net and the pin again.
set pin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.u_(we|ren|wen)_buffer\.u_buf$} [$inst getName]]} continue
    $inst setDoNotTouch true
    [[$inst findITerm Y] getNet] setDoNotTouch true
    incr pin_buffers
}
if {$pin_buffers != 24} {
    error "found $pin_buffers enable buffers of the macros, expected 24"
}
puts "Enable buffers held: $pin_buffers"
