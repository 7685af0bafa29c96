set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set eco_nets [dict create]
set lost [dict create]
set gained [dict create]
set changes {}
set used_spares {}
set spare_report {}

# QUERIES
proc pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $inst_name/$pin_name"
    }
    return $iterm
}

proc net_at {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "ECO: $inst_name/$pin_name is not connected"
    }
    return $net
}

proc center {inst_name} {
    set box [[$::block findInst $inst_name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# SPARE CHOICE
# A fix takes its gates from the island nearest to the logic that it changes which still has
# every kind of gate that the fix needs. The fixes need no constant, because a spare tie-high
# cell has no connection in the base layout, so a netlist written from it leaves it out and a
# tie-high that the ECO connects would count as an added cell.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    }
}
set spares [lsort $spares]

proc free_spare {island kind} {
    foreach inst $::spares {
        if {![string match spare_${island}_${kind}_* $inst]} continue
        if {$inst in $::used_spares} continue
        return $inst
    }
    return ""
}

proc take_island {fix kinds reference} {
    set x 0.0
    set y 0.0
    foreach inst_name $reference {
        lassign [center $inst_name] cx cy
        set x [expr {$x + $cx / [llength $reference]}]
        set y [expr {$y + $cy / [llength $reference]}]
    }
    set best ""
    set best_distance 1e9
    foreach inst $::spares {
        if {![regexp {^spare_(\d+)_tiehi_0$} $inst -> island]} continue
        set complete 1
        foreach kind $kinds {
            if {[free_spare $island $kind] eq ""} {
                set complete 0
            }
        }
        if {!$complete} continue
        lassign [center $inst] ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {$distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no island has the gates of $fix"
    }
    set cells {}
    foreach kind $kinds {
        set spare [free_spare $best $kind]
        lappend ::used_spares $spare
        lappend cells $spare
        lappend ::spare_report [format "%-24s %-26s %s %6.1f %s" $spare \
            [[[$::block findInst $spare] getMaster] getName] $best $best_distance $fix]
    }
    return $cells
}

# EDITS
# Every net whose pins change is rerouted, so the old and the new net of each moved pin are
# recorded. Spares and their tie nets are held against repair, so the hold is lifted on the
# instances and nets that the ECO touches.
proc touch {net} {
    $net setDoNotTouch false
    dict set ::eco_nets [$net getName] 1
}

proc reconnect {inst_name pin_name net} {
    set inst [$::block findInst $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
        touch $old
        set old_name [$old getName]
        dict lappend ::lost $old_name [list $inst_name $pin_name]
        $iterm disconnect
    }
    touch $net
    dict set ::gained [$net getName] 1
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::changes [format "%-44s %-5s %-36s %s" $inst_name $pin_name $old_name [$net getName]]
}

proc drive {inst_name pin_name net_name} {
    set net [odb::dbNet_create $::block $net_name]
    reconnect $inst_name $pin_name $net
    return $net
}

# FIX 1: REBALANCER ENABLE
# The rebalancer reads REBAL_EN (from its complement) at one gate only. It now reads the
# complement of REBAL_EN & ~lrn_hashing & ~bist_active, where lrn_hashing is a learning
# command in the front end's hash stage (in_valid with in_op not a move). Each signal is taken
# from a copy whose wires lie on M1 to M4, so that rerouting it leaves the upper masks alone.
lassign [take_island rebalancer_enable {nor2 oai21 nor2 inv} {u_rebal._1737_}] move_gate busy_gate enabled_gate enable_gate

# in_op[0] & in_op[1]
reconnect $move_gate A [net_at u_learn.in_op\[0\]\$_DFFE_PP_ QN]
reconnect $move_gate B [net_at u_learn.in_op\[1\]\$_DFFE_PP_ QN]
set moving [drive $move_gate Y eco_learn_moving]

# bist_active | lrn_hashing = ~((moving | ~in_valid) & ~bist_active), ~in_valid from the hold
# buffer on its scan hop
reconnect $busy_gate A1 $moving
reconnect $busy_gate A2 [net_at hold13503 Y]
reconnect $busy_gate B [net_at rebuffer15408 Y]
set busy [drive $busy_gate Y eco_rebal_busy]

# REBAL_EN & ~busy, and its complement in place of ~REBAL_EN
reconnect $enabled_gate A [net_at rebuffer11190 Y]
reconnect $enabled_gate B $busy
set enabled [drive $enabled_gate Y eco_rebal_enabled]
reconnect $enable_gate A $enabled
reconnect u_rebal._1737_ A [drive $enable_gate Y eco_rebal_not_enabled]

# FIX 2: MOVES ABANDONED FOR BIST
# A spare flop holds mv_abandon: set while bist_active and the rebalancer waits on a move
# (state bit 3, R_MOVE), cleared by mv_done and the core reset. The engine's decision reads
# the pending learning commands through one AND gate, whose input from the queue terms now
# also takes ~mv_abandon, so that a marked move is abandoned as if a command were pending.
lassign [take_island move_abandon {nor2 oai21 ao22 sdfh} \
    {u_rebal.state[3]$_SDFFE_PP0P_ u_engine.mv_done$_SDFF_PP0_ u_rebal._1547_}] \
    clear_gate hold_gate next_gate abandon_flop
set abandon_n [drive $abandon_flop QN eco_mv_abandon_n]

# ~rst & ~mv_done
reconnect $clear_gate A [net_at rebuffer11218 Y]
reconnect $clear_gate B [net_at u_rebal._1547_ Y]
set clear_n [drive $clear_gate Y eco_abandon_keep]

# mv_abandon | (bist_active & state[3])
reconnect $hold_gate A1 [net_at rebuffer15408 Y]
reconnect $hold_gate A2 [net_at u_rebal.state\[3\]\$_SDFFE_PP0P_ QN]
reconnect $hold_gate B $abandon_n
set hold [drive $hold_gate Y eco_abandon_hold]

# Next state: AND of both, the gate's second product tied low as placed
reconnect $next_gate A1 $clear_n
reconnect $next_gate A2 $hold
reconnect $abandon_flop D [drive $next_gate Y eco_abandon_next]

lassign [take_island move_decision {ao22} {u_engine._3311_}] decision_gate
reconnect $decision_gate A1 [net_at rebuffer10702 Y]
reconnect $decision_gate A2 $abandon_n
reconnect u_engine._3311_ A [drive $decision_gate Y eco_queue_not_pending]

# FIX 3: BIST ARMING
# The BIST_RUN synchronizer loses its reset. A spare inverter beside the TAP's run flop drives
# the first stage's chain of hold buffers from the flop's complement, in place of the AND with
# ~rst, and a second inverter replaces the second stage's NOR with rst. The arm flop's next
# state becomes ~bist_run | (armed & ~end_q), with no reset.
lassign [take_island bist_run_level {inv} {_4750_}] level_gate
reconnect $level_gate A [net_at u_tap.bist_run_q\$_DFFE_PN0P_ QN]
reconnect hold15517 A [drive $level_gate Y eco_bist_run_level]

lassign [take_island bist_arming {inv inv oai21} {u_mbist.armed_q$_SDFFE_PP1P_ u_bist_run_sync._04_}] \
    stage_gate end_gate arm_gate

reconnect $stage_gate A [net_at u_bist_run_sync.stage1_q\$_SDFF_PP0_ QN]
reconnect u_bist_run_sync.stage2_q\$_SDFF_PP0_ D [drive $stage_gate Y eco_bist_run_stage1]

# end_q, from the hold buffer on its scan hop, which carries its complement
reconnect $end_gate A [net_at hold12806 Y]
set ended [drive $end_gate Y eco_bist_end]

# ~((~armed | end_q) & bist_run) = ~bist_run | (armed & ~end_q)
reconnect $arm_gate A1 [net_at u_mbist.armed_q\$_SDFFE_PP1P_ QN]
reconnect $arm_gate A2 $ended
reconnect $arm_gate B [net_at rebuffer1871 Y]
reconnect u_mbist.armed_q\$_SDFFE_PP1P_ D [drive $arm_gate Y eco_bist_arm_next]

# FIX 4: WRITE-ENABLE OBSERVATION
# In eight entry wrappers the observation tree reads the write enable ahead of the inverter that
# drives the macro's we_in. A spare inverter from the we_in net now feeds that tree input, so the
# inverter is observed and the observed value keeps its polarity. In one wrapper the tree reads
# ahead of a hold buffer, and takes the buffer's output instead. The other seven already read
# the we_in net.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros [$inst getName]
    }
}
foreach macro [lsort $macros] {
    set we_net [net_at $macro we_in]
    set driver ""
    foreach iterm [$we_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set kind [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $kind]} continue
    set ahead [[$driver findITerm A] getNet]
    set observer ""
    foreach iterm [$ahead getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
            set observer $iterm
        }
    }
    if {$observer eq ""} continue
    set observer_inst [[$observer getInst] getName]
    set observer_pin [[$observer getMTerm] getName]
    if {[string match BUF* $kind]} {
        reconnect $observer_inst $observer_pin $we_net
        continue
    }
    lassign [take_island "observation of [file rootname $macro] we_in" {inv} [list $observer_inst]] inverter
    reconnect $inverter A $we_net
    reconnect $observer_inst $observer_pin [drive $inverter Y eco_[string map {. _} [file rootname $macro]]_we_observed]
}

# SCAN AND CLOCK OF THE SPARE FLOP
# The flop takes the nearest clock leaf of the ungated branch that also clocks a flop of one of
# the shortest chains, and goes into that chain behind that flop, so that the new shift hop
# starts and ends on one leaf. scan_en comes from the net of that predecessor.
set chain_file [open $::env(ECO_CHAIN_FILE)]
set lengths [dict create]
set flop_chain [dict create]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) } $line -> chain flops]} {
        dict set lengths $chain $flops
        continue
    }
    if {[regexp {^\s+\d+\s+(\S+)\s} $line -> flop]} {
        dict set flop_chain $flop $chain
    }
}
close $chain_file
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

lassign [center $abandon_flop] fx fy
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [center [[$iterm getInst] getName]] bx by
        lappend leaves [list [expr {hypot($bx - $fx, $by - $fy)}] $net]
    }
}
set predecessor ""
foreach leaf [lsort -real -index 0 $leaves] {
    lassign $leaf leaf_distance leaf_net
    foreach iterm [$leaf_net getITerms] {
        set flop [[$iterm getInst] getName]
        if {![dict exists $flop_chain $flop]} continue
        set chain [dict get $flop_chain $flop]
        if {[dict get $lengths $chain] == $shortest} {
            set predecessor $flop
            break
        }
    }
    if {$predecessor ne ""} {
        set best_leaf $leaf_net
        set best_distance $leaf_distance
        break
    }
}
if {$predecessor eq ""} {
    error "ECO: no clock leaf has a flop of a chain of $shortest flops"
}
set shift_net [net_at $predecessor QN]
set successor ""
foreach iterm [$shift_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set successor [[$iterm getInst] getName]
    }
}
if {$successor eq ""} {
    error "ECO: $predecessor drives no scan input"
}
reconnect $abandon_flop CLK $best_leaf
reconnect $abandon_flop SE [net_at $predecessor SE]
reconnect $abandon_flop SI $shift_net
reconnect $successor SI $abandon_n
puts [format "ECO: %s on %s (buffer %.1f um away), in chain %s after %s, before %s" \
    $abandon_flop [$best_leaf getName] $best_distance $chain $predecessor $successor]

# RESULTS
# A net that gained a pin, or is new, is rerouted whole, and so is a net that only lost pins if
# all its wires lie on M1 to M4. A net that only lost pins and has wires above M4 keeps its
# wiring, and the branch to each lost pin is cut in the DEF (eco/trim_def.py).
proc wired_above {net level} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $level} {
            return 1
        }
    }
    return 0
}

set routed {}
set trimmed {}
foreach name [lsort [dict keys $eco_nets]] {
    set net [$block findNet $name]
    if {[dict exists $gained $name] || ![wired_above $net 4]} {
        lappend routed $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } else {
        foreach lost_pin [dict get $lost $name] {
            lappend trimmed [list $name {*}$lost_pin]
        }
    }
}
set out [open $::env(ECO_REPORT) w]
puts $out "# spare cell, kind, island, distance to the logic that it fixes (um), fix"
puts $out [join $spare_report \n]
puts $out "# instance, pin, old net, new net"
puts $out [join $changes \n]
puts $out "# scan: $abandon_flop in chain $chain after $predecessor, clock [$best_leaf getName]"
close $out
set out [open $::env(ECO_SPARES_USED) w]
foreach line $spare_report {
    lassign $line spare master island distance
    puts $out "$spare [lrange $line 4 end]"
}
close $out
set out [open $::env(ECO_NETS) w]
puts $out [join $routed \n]
close $out
set out [open $::env(ECO_TRIM) w]
foreach entry $trimmed {
    puts $out [join $entry " "]
}
close $out
set out [open $::env(ECO_SCAN) w]
puts $out "$chain $predecessor $abandon_flop [[[$block findInst $abandon_flop] getMaster] getName]"
close $out
puts "ECO: [llength $changes] pin changes on [dict size $eco_nets] nets, [llength $routed] to reroute and [llength [lsort -unique [lmap entry $trimmed {lindex $entry 0}]]] to trim, [llength $used_spares] spare cells used"
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
