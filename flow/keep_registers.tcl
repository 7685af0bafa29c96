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
