source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# REGISTER TREE LEAVES
# A leaf is a tree buffer that drives register clock pins and reaches its clock port through
# buffers alone, so that no clock gate lies on its way.
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} continue
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} continue
    set port [clock_port $net]
    if {$port eq ""} continue
    lassign [$cell getLocation] x y
    lappend leaves [list $cell $port $x $y]
}
puts "Register tree leaves: [llength $leaves]"

# MACROS ON THE TREE
# Each macro clock pin gets its clock gate and a buffer beside it. The gate takes its clock from
# the net one level above the nearest leaf buffer, so that the gate's delay stands in for that
# level and the pin keeps the arrival of the leaf's registers. The buffer is the tree's largest,
# because a macro clock pin takes 25 fF, as much as a whole leaf cluster; the gate alone would
# give the pin a slow edge. The gate is the kit's fast flavour for the same reason.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_gate [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port gate_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign $leaf cell leaf_port x y
        if {$leaf_port ne $port} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $cell
        }
    }
    if {$nearest eq ""} {
        error "no register tree leaf of $port for $inst_name"
    }

    # One level above the leaf
    set leaf_net [[$nearest findITerm A] getNet]
    set tap_net ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set tap_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$tap_net eq ""} {
        error "the leaf [$nearest getName] of $inst_name has no tree buffer above it"
    }

    set macro_box [$inst getBBox]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set buffer_x [expr {$west ? [$macro_box xMin] - [dbu 2.0] : [$macro_box xMax] + [dbu 0.5]}]
    set gate_x [expr {$west ? $buffer_x - [dbu 2.0] : $buffer_x + [dbu 2.0]}]
    set gate [$block findInst $gate_name]
    $gate swapMaster $macro_gate
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $tap_net
    set gated_net [[$gate findITerm GCLK] getNet]
    $pin disconnect

    set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $gate setDoNotTouch true
    $buffer setDoNotTouch true
    incr index
}
puts "Macro clock gates hung on the register tree: $index"
global_connect

# TIMING REPAIR
# The wires are estimated before the modes are read, so that the port reference is chosen on
# them, and again after, for the scenes that the modes add.
estimate_parasitics -placement
source [file join [file dirname [info script]] timing_modes.tcl]
estimate_parasitics -placement

# SCAN ENABLE AT THE CLOCK GATES
# Every mode holds scan_en by case analysis, and the repairs then leave its net alone, so the
# test enables of the clock gates would keep the port's slew. They are buffered here.
repair_design -case_ports
puts "== Clock skew after the tree"
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "== After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
