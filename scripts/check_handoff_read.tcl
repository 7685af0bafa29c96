# LIBRARIES
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
puts "Reading the hand-off views"
read_lef -library $::env(HANDOFF_LEF)
set top $::env(TOP)
set tech [[ord::get_db] getTech]

proc microns {dbu} {
    format %.3f [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc box_line {box} {
    join [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ABSTRACT
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "MISS: the abstract has no macro $top"
    exit 1
}
puts "Macro $top: class [$master getType], size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    puts "Pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layers"
}
foreach box [$master getObstructions] {
    puts "Obstruction [[$box getTechLayer] getName] [box_line $box]"
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]
puts "Netlist $::env(NETLIST): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
foreach bterm [$block getBTerms] {
    puts "Port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}

# SUPPLY CONNECTIONS
# In the netlist with supply pins, every supply pin of every instance must be connected.
set open 0
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
        } else {
            incr connected
        }
    }
}
puts "Supply pins: $connected connected, $open open"
puts "READ FINISHED"
