# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, a mean over all layers; the tree's long wires
# run on M5, which has 19.
set_wire_rc -clock -layer M5

# CLOCK PORT OF A NET
# Traced back through buffers and inverters only, so that a net behind a clock gate has none.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# MACRO CLOCK GATES
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, and their hold would then cost many buffers. Each macro clock pin is driven by a
# clock gate of its own, which comes off the clock net here and is hung on the register tree,
# with its macro pin, once the tree is built.
proc clock_gate_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} continue
        set gate [clock_gate_of $net]
        if {$gate eq ""} {
            error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is driven by no clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        set port [clock_port [$gate_clock getNet]]
        if {$port eq ""} {
            error "clock gate [$gate getName] reaches no clock port through buffers"
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port [$gate getName]]
        $gate_clock disconnect
    }
}
puts "Macro clock gates taken off the tree: [llength $::macro_clock_pins]"
