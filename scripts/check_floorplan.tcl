# Usage: openroad -exit scripts/check_floorplan.tcl with LAYOUT_DEF, SCAN_CHAIN_FILE and
# FLOW_CONFIG set; exits 1 if any item misses. With BAD_DEF set it only writes a copy of the
# layout with one scan flop moved into the keep-out, a case that the check must reject.

set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]

# BAD CASE
if {[info exists ::env(BAD_DEF)] && $::env(BAD_DEF) ne ""} {
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            $inst setLocation [expr {[$core xMin] + round(0.6 * [$core dx])}] [expr {([$core yMin] + [$core yMax]) / 2}]
            puts "Moved [$inst getName] into the keep-out"
            break
        }
    }
    write_def $::env(BAD_DEF)
    exit 0
}
set misses 0
set checked 0

proc um {value} {
    expr {double($value) / $::unit}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# A miss whose key stands in signoff/pending is reported and counted apart, and does not fail
# the check; every other miss does.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[string trim $line] ne ""} {
            lappend listed [lindex $line 0]
        }
    }
    close $pending
}
set listed_misses 0

proc expect {condition message {key ""}} {
    incr ::checked
    if {![uplevel 1 [list expr $condition]]} {
        if {$key ne "" && $key in $::listed} {
            puts "Listed miss ($key in signoff/pending): $message"
            incr ::listed_misses
        } else {
            puts "MISS: $message"
            incr ::misses
        }
    }
}

# SETTINGS
# The flow's settings as written in its configuration; the environment overrides a value as
# it does for the flow.
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+|override\s+export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![dict exists $::settings $name]} {
        error "the flow configuration sets no $name"
    }
    dict get $::settings $name
}

lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts [format "Core: %.3f x %.3f um at (%.3f, %.3f)" $width $height $x0 $y0]

# OUTLINE AND UTILIZATION
# Standard cells, taps and macros over the core, as sign-off counts them; fill and decap
# cells are left out.
expect {abs($width - [setting CORE_WIDTH]) < 0.06} "core width $width um, configured [setting CORE_WIDTH] um"
expect {abs($height - [setting CORE_HEIGHT]) < 0.28} "core height $height um, configured [setting CORE_HEIGHT] um"
expect {abs($width / $height - 1.4) < 0.03} [format "core aspect ratio %.3f, target 1.4" [expr {$width / $height}]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
set target [setting CORE_UTILIZATION_TARGET]
expect {abs($utilization - $target) <= 1.0} [format "utilization %.1f%%, target %s%% within 1 point" $utilization $target] \
    floorplan/utilization

# KEEP-OUT
# Recomputed from the settings and the core box, not taken from the flow's scripts.
set size [setting KEEPOUT_SIZE]
set center_x [expr {$x0 + [setting KEEPOUT_X_SHARE] * $width}]
set center_y [expr {($y0 + $y1) / 2.0}]
set half [expr {$size / 2.0}]
set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]
puts [format "Keep-out: %.3f %.3f %.3f %.3f um" {*}$keepout]

set blocked 0
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$bx0 <= $kx0 + 1e-6 && $by0 <= $ky0 + 1e-6 && $bx1 >= $kx1 - 1e-6 && $by1 >= $ky1 - 1e-6} {
        set blocked 1
    }
}
expect $blocked "no placement blockage covers the keep-out"
foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign [box_um $box] bx0 by0 bx1 by1
        lassign $keepout kx0 ky0 kx1 ky1
        if {$bx0 <= $kx0 + 1e-6 && $by0 <= $ky0 + 1e-6 && $bx1 >= $kx1 - 1e-6 && $by1 >= $ky1 - 1e-6} {
            set covered 1
        }
    }
    expect $covered "no routing blockage on $layer covers the keep-out"
}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        expect 0 "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
        expect 0 "row [$row getName] crosses the keep-out"
    }
}
set low_layers {M1 M2 M3 M4 V1 V2 V3 V4}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $low_layers} continue
            if {[overlaps [box_um $shape] $keepout]} {
                expect 0 "supply shape of [$net getName] on $layer in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ni $low_layers} continue
            if {[overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $keepout]} {
                expect 0 "wire of [$net getName] on [[$shape getTechLayer] getName] in the keep-out"
            }
        }
    }
}

# MACROS
# Entry macros by sub-table, bank and slot from their names; count macros by master.
set clearance [setting KEEPOUT_CLEARANCE]
set channel [setting SLOT_CHANNEL]
lassign $keepout kx0 ky0 kx1 ky1
set column [list [expr {$kx0 - $clearance}] $y0 [expr {$kx1 + $clearance}] $y1]
set around [list [expr {$kx0 - $clearance}] [expr {$ky0 - $clearance}] [expr {$kx1 + $clearance}] [expr {$ky1 + $clearance}]]
set entries [dict create]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "macro [$inst getName] is not fixed"
    expect {![overlaps $box $around]} "macro [$inst getName] within $clearance um of the keep-out"
    if {$master eq "fakeram_256x128"} {
        if {![regexp {u_sub\D*(\d+)\D.*u_ram_b(\d)s(\d)} [$inst getName] -> sub bank slot]} {
            expect 0 "entry macro [$inst getName] has no sub-table, bank and slot in its name"
            continue
        }
        dict set entries $sub,$bank,$slot [list $box [$inst getOrient]]
        expect {![overlaps $box $column]} "entry macro [$inst getName] in the keep-out column"
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend counts $box
    }
}
expect {[dict size $entries] == 16} "[dict size $entries] entry macros, 16 expected"
expect {[llength $counts] == 4} "[llength $counts] count macros, 4 expected"
foreach key [lsort [dict keys $entries]] {
    lassign [split $key ,] sub bank slot
    lassign [dict get $entries $key] box orient
    lassign $box mx0 my0 mx1 my1
    if {$bank == 0} {
        expect {abs($my1 - $y1) < 0.1} "bank-0 macro $key not on the north edge"
    } else {
        expect {abs($my0 - $y0) < 0.1} "bank-1 macro $key not on the south edge"
    }
    # The pins lie on the west edge in R0 and MX, on the east edge in MY and R180.
    set faces_east [expr {$orient in {MY R180}}]
    expect {$faces_east == ($slot == 0)} "macro $key in $orient: slot $slot pins do not face the channel"
    if {$slot == 0 && [dict exists $entries $sub,$bank,1]} {
        set partner [lindex [dict get $entries $sub,$bank,1] 0]
        set gap [expr {[lindex $partner 0] - $mx1}]
        expect {abs($gap - $channel) < 0.1} [format "channel of sub-table %s bank %s is %.3f um, %s um expected" $sub $bank $gap $channel]
    }
    if {$sub < 2} {
        expect {$mx1 <= $kx0 - $clearance + 1e-6} "macro $key of sub-table $sub not west of the keep-out column"
    } else {
        expect {$mx0 >= $kx1 + $clearance - 1e-6} "macro $key of sub-table $sub not east of the keep-out column"
    }
    if {$sub == 3 && $slot == 1} {
        expect {abs($mx1 - $x1) < 0.1} "sub-table 3 macro $key not at the east edge"
    }
    if {$sub > 0 && [dict exists $entries [expr {$sub - 1}],$bank,$slot]} {
        set west [lindex [dict get $entries [expr {$sub - 1}],$bank,$slot] 0]
        expect {[lindex $west 0] < $mx0} "sub-table $sub not east of sub-table [expr {$sub - 1}]"
    }
}
foreach box $counts {
    lassign $box mx0 my0 mx1 my1
    expect {$mx0 >= $kx0 - $clearance - 0.1 && $mx1 <= [lindex [dict get $entries 2,0,0] 0 0] + 1e-6 && $my0 >= $ky1} \
        [format "count macro at %.2f %.2f not in the north pocket of the keep-out column" $mx0 $my0]
}

# PINS
# Each port on the edge of its prefix; clk near the middle of the south edge.
proc side_of {bterm} {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [expr {$x - $::die_x0}] left [expr {$::die_x1 - $x}] right \
                        [expr {$y - $::die_y0}] bottom [expr {$::die_y1 - $y}] top]
    set best {}
    set least 1e9
    foreach {distance side} $distances {
        if {$distance < $least} {
            set least $distance
            set best $side
        }
    }
    list $best $x $least
}
set sides {lkp_* left res_* right lrn_* top apb_* bottom tap_* bottom scan_* bottom
           clk bottom rst_n bottom pclk bottom presetn bottom tck bottom trst_n bottom}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    expect {$wanted ne ""} "port $name has no edge by its prefix"
    expect {[$bterm getFirstPinPlacementStatus] ne "NONE"} "port $name is not placed"
    lassign [side_of $bterm] side x distance
    expect {$side eq $wanted && $distance < 0.5} "port $name on the $side edge, $wanted expected"
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            expect {$layer in {M4 M5 M6 M7}} "port $name on $layer"
        }
    }
    if {$name eq "clk"} {
        expect {abs($x - ($die_x0 + $die_x1) / 2) < 0.1 * ($die_x1 - $die_x0)} [format "clk at %.1f um, not near the middle of the south edge" $x]
    }
}

# ROUTING LAYERS
# Signals on M1 to M7 only, and M8 and M9 only for the supply mesh.
expect {[setting MAX_ROUTING_LAYER] eq "M7"} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], M7 expected"
set mesh {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend mesh [[$shape getTechLayer] getName]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        expect {$layer ni {M8 M9 Pad}} "signal net [$net getName] on $layer"
    }
}
foreach layer {M1 M2 M5 M8 M9} {
    expect {$layer in $mesh} "the supply grid has no straps on $layer"
}

# SCAN CHAINS
# The hand-off file against the layout: count, balance, every scan flop once, each link a
# real connection, a lockup latch at each change of clock, and no chain ending on the first
# stage of a synchronizer.
proc pin_net_name {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    [$iterm getNet] getName
}
proc net_driver {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}
# The net that a net's value comes from, through the buffers and inverter pairs that repair put
# in. An odd number of inverters gives no source.
proc source_net {net_name} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net_name ne ""} {incr depth} {
        set driver [net_driver $net_name]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net_name [pin_net_name $driver A]
    }
    expr {$inversions % 2 ? "" : $net_name}
}
proc escaped {name} {
    regsub -all {([\[\]])} $name {\\\1} escaped
    return $escaped
}

set chain_lengths {}
set chain_count 0
set in_chains [dict create]
set file [open $::env(SCAN_CHAIN_FILE)]
set current -1
set elements {}
set chain_lines {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) ([+-])$} $line -> index in out length polarity]} {
        lappend chain_lines [list $index $in $out $length {}]
        continue
    }
    if {[regexp {^  (\S+) (\S+) (\S+) (\S+) ([+-])$} $line -> position name cell clock polarity]} {
        lset chain_lines end 4 [concat [lindex $chain_lines end 4] [list [list $position $name $cell $clock]]]
        continue
    }
    expect 0 "scan chain file: line not understood: $line"
}
close $file
expect {[llength $chain_lines] == [setting SCAN_CHAINS]} "[llength $chain_lines] scan chains, [setting SCAN_CHAINS] expected"
foreach chain $chain_lines {
    lassign $chain index in out length members
    set flops 0
    set previous_net ""
    set previous_clock ""
    set input_port [$block findBTerm $in]
    expect {$input_port ne "NULL"} "chain $index: no port $in"
    set last_flop ""
    foreach member $members {
        lassign $member position name cell clock
        set inst [$block findInst [escaped $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            expect 0 "chain $index: no instance $name"
            continue
        }
        if {$position eq "-"} {
            expect {$previous_clock ne ""} "chain $index: lockup latch $name before any flop"
            expect {[string match DLL* [[$inst getMaster] getName]]} "chain $index: lockup $name is no negative-level latch"
            expect {[source_net [pin_net_name $inst D]] eq $previous_net} "chain $index: lockup $name not fed by the flop before it"
            set previous_net [pin_net_name $inst Q]
            set previous_clock lockup
            continue
        }
        incr flops
        expect {![dict exists $in_chains $name]} "chain $index: $name already in a chain"
        dict set in_chains $name $index
        expect {[string match SDF* [[$inst getMaster] getName]]} "chain $index: $name is no scan flop"
        if {$previous_net eq ""} {
            expect {[source_net [pin_net_name $inst SI]] eq [[$input_port getNet] getName]} "chain $index: $name not fed from $in"
        } else {
            expect {[source_net [pin_net_name $inst SI]] eq $previous_net} "chain $index: $name not fed by the element before it"
        }
        if {$previous_clock ni {"" lockup} && $previous_clock ne $clock} {
            expect 0 "chain $index: $name on $clock follows a flop on $previous_clock with no lockup latch"
        }
        set previous_net [pin_net_name $inst QN]
        set previous_clock $clock
        set last_flop $name
    }
    expect {$flops == $length} "chain $index: header says $length flops, $flops listed"
    expect {![string match *stage1_q* $last_flop]} "chain $index ends on the synchronizer stage $last_flop"
    set output_port [$block findBTerm $out]
    expect {[source_net [[$output_port getNet] getName]] eq $previous_net} "chain $index: $out not driven from its last flop"
    lappend chain_lengths $flops
}
if {[llength $chain_lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
    puts "Scan: [llength $chain_lengths] chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"
    expect {$spread <= 1} "scan chains differ by $spread flops"
}
# Spare flops stay out of the chains with every input tied low, so that they never shift.
proc tied_low {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set unchained 0
set unenabled 0
set spares 0
set enable_net [[[$block findBTerm scan_en] getNet] getName]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_tap.* $name]} continue
    if {[string match spare_* $name] && [regexp {^SDF} $master]} {
        incr spares
        expect {![dict exists $in_chains $name]} "spare flop $name is in a scan chain"
        foreach pin {CLK D SE SI} {
            expect {[tied_low $inst $pin]} "spare flop $name: $pin is not tied low"
        }
    } elseif {[regexp {^DFF} $master]} {
        expect 0 "flop $name ($master) is no scan flop"
    } elseif {[regexp {^SDF} $master]} {
        if {![dict exists $in_chains $name]} {
            incr unchained
        }
        if {[source_net [pin_net_name $inst SE]] ne $enable_net} {
            incr unenabled
        }
    }
}
expect {$unchained == 0} "$unchained scan flops are in no chain"
puts "Spares: $spares spare flops, in no chain, every input tied low"
expect {$unenabled == 0} "$unenabled scan flops have a scan enable that does not come from scan_en through buffers"

puts "Checked $checked items, $misses missed, $listed_misses missed and listed in signoff/pending"
if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
