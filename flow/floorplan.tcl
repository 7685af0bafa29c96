source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# KEEP-OUT
# No cells, and no wires below M5, in the box kept for the chip's thermal sensor and process
# monitor. The rows are cut there before the taps go in.
lassign [keepout_box] kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}
puts "Keep-out: [format {%.3f %.3f %.3f %.3f} $kx0 $ky0 $kx1 $ky1] um"

# REGISTERS FREED
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^DFF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch false
    }
}

source [file join [file dirname [info script]] scan_swap.tcl]
