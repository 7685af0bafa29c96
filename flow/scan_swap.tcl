# SCAN FLOPS
# Every flop outside the TAP becomes its scan twin of the same drive and threshold flavour.
# The twin has two pins more, so the instance is made anew under its old name with its old
# connections. The scan pins stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set inst_name [$inst getName]
    if {[string match u_tap.* $inst_name]} continue
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            lappend kept "$inst_name ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $inst_name ($name)"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}
puts "Scan swap: $swapped flops"
foreach entry $kept {
    puts "Scan swap: not a scan flop: $entry"
}
