set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeregfile_64x64.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set eco_nets [dict create]
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
    dict set eco_nets $name 1
}
close $list

# HELD WIRING
# The router moves the wires of neighbouring nets to make room, and takes no notice of a FIXED
# wire type. Every net that the ECO does not touch is therefore made special here, its wires
# turned into special wires of the same shapes, so that only the ECO's nets can move. This
# session's result is only a source of the ECO nets' wiring, which is spliced into the layout.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as special wiring ($shapes shapes), [dict size $eco_nets] nets to route"

# ROUTING
# The ECO's nets take M2 to M5 and reach the cells' pins on M1, so M6 and above keep the
# masks of release 1.1.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_CLOCK_LAYERS)
global_route -congestion_report_file $::env(ECO_CONGESTION) -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_DRC) -or_seed 1 -verbose 1
check_antennas -report_file $::env(ECO_ANTENNA)
write_def $::env(ECO_ROUTED_DEF)
