source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    lassign [core_box] x0 y0 x1 y1
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    list [expr {min(max($x, $x0), $x1 - 1)}] [expr {min(max($y, $y0), $y1 - 1)}]
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back through buffers,
# inverters and clock gates.
set ::clock_of_net [dict create]
proc clock_source {net} {
    set start [$net getName]
    if {[dict exists $::clock_of_net $start]} {
        return [dict get $::clock_of_net $start]
    }
    set source unknown
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set source [[lindex $ports 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [pin_net $cell CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [pin_net $cell A]
        } else {
            set source "unknown:[$cell getName]"
            break
        }
        if {$net eq "NULL"} break
    }
    dict set ::clock_of_net $start $source
    return $source
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[string match u_tap.* [$inst getName]]} continue
    set clock_net [pin_net $inst CLK]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set domain [clock_source $clock_net]
    if {[string match unknown* $domain]} {
        error "scan flop [$inst getName] has a clock from no port ($domain)"
    }
    lassign [center $inst] x y
    lappend flops [list $inst $x $y $domain]
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$count < $chains} {
    error "only $count scan flops for $chains chains"
}

# ORDER
# Chains take equal shares of the flops from west to east. Each share is cut into an even
# number of strips, walked up one strip and down the next, so that every chain starts and
# ends at the south edge, where its scan ports are fixed by the pin list.
set strip_width 8.0
proc serpentine {members strip_width} {
    set xs [lsort -real [lmap flop $members {lindex $flop 1}]]
    set west [lindex $xs 0]
    set span [expr {[lindex $xs end] - $west + 1e-3}]
    set strips [expr {2 * max(1, round($span / (2 * $strip_width)))}]
    set keyed {}
    foreach flop $members {
        lassign $flop inst x y
        set strip [expr {min($strips - 1, int(($x - $west) / $span * $strips))}]
        set height [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $height $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc is_first_stage {flop} {
    string match *stage1_q* [[lindex $flop 0] getName]
}

# Within a chain the flops of one domain stay together, in the order of the serpentine, so
# that a chain needs one lockup latch for each further domain. No group of one domain ends on
# the first stage of a synchronizer, because that stage would then feed the lockup latch or
# the scan output besides its second stage; the last other flop of the group moves to its end.
proc group_end {group} {
    if {![is_first_stage [lindex $group end]]} {
        return $group
    }
    for {set i [expr {[llength $group] - 2}]} {$i >= 0} {incr i -1} {
        if {![is_first_stage [lindex $group $i]]} {
            return [linsert [lreplace $group $i $i] end [lindex $group $i]]
        }
    }
    error "the flops of [lindex $group 0 3] in a chain are all synchronizer first stages"
}

proc chain_order {members} {
    set domains {}
    foreach flop $members {
        set domain [lindex $flop 3]
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    set sorted {}
    foreach domain $domains {
        lappend sorted {*}[group_end [lsearch -all -inline -exact -index 3 $members $domain]]
    }
    return $sorted
}

set by_x [lsort -real -index 1 $flops]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set shares {}
for {set c 0} {$c < $chains} {incr c} {
    set length [expr {$base + ($c < $extra ? 1 : 0)}]
    lappend shares [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
}

# A share whose flops of one domain are all synchronizer first stages gives them to the nearest
# share that holds another flop of that domain, since such a group can only end on a first stage.
proc has_other_stage {share domain} {
    foreach flop $share {
        if {[lindex $flop 3] eq $domain && ![is_first_stage $flop]} {
            return 1
        }
    }
    return 0
}
for {set c 0} {$c < $chains} {incr c} {
    set share [lindex $shares $c]
    foreach domain [lsort -unique [lmap flop $share {lindex $flop 3}]] {
        if {[has_other_stage $share $domain]} continue
        set target -1
        for {set distance 1} {$distance < $chains && $target < 0} {incr distance} {
            foreach other [list [expr {$c - $distance}] [expr {$c + $distance}]] {
                if {$other >= 0 && $other < $chains && [has_other_stage [lindex $shares $other] $domain]} {
                    set target $other
                    break
                }
            }
        }
        if {$target < 0} {
            error "the flops of $domain are all synchronizer first stages"
        }
        set moved [lsearch -all -inline -exact -index 3 $share $domain]
        set share [lsearch -all -inline -not -exact -index 3 $share $domain]
        lset shares $target [concat [lindex $shares $target] $moved]
        puts "Scan: [llength $moved] first-stage flops of $domain move from chain $c to chain $target"
    }
    lset shares $c $share
}

# Those moves can leave the shares more than one flop apart. The longest then gives the shortest
# the flop nearest to it of a domain that the shortest already holds, until they are balanced.
while 1 {
    set lengths [lmap share $shares {llength $share}]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
    set receiver [lindex $shares $shortest]
    set center [expr {[tcl::mathop::+ {*}[lmap flop $receiver {lindex $flop 1}]] / [llength $receiver]}]
    set best -1
    set best_distance 0
    set index 0
    foreach flop [lindex $shares $longest] {
        if {![is_first_stage $flop] && [has_other_stage $receiver [lindex $flop 3]]} {
            set distance [expr {abs([lindex $flop 1] - $center)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "chain $longest has no flop that chain $shortest can take without a new domain"
    }
    set giver [lindex $shares $longest]
    lset shares $shortest [concat $receiver [list [lindex $giver $best]]]
    lset shares $longest [lreplace $giver $best $best]
    puts "Scan: [[lindex $giver $best 0] getName] moves from chain $longest to chain $shortest to balance them"
}
set chain_members [lmap share $shares {chain_order [serpentine $share $strip_width]}]

# STITCH
# SDFH has only QN, so the data inverts at every flop. A negative-level latch on the clock of
# the flop before it holds the data for half a cycle wherever a chain changes domain.
set lockup_master DLLx1_ASAP7_75t_L
set buffer_master BUFx2_ASAP7_75t_L
set lockups 0
set touched {}
set records {}
for {set c 0} {$c < $chains} {incr c} {
    set members [lindex $chain_members $c]
    set record {}

    set in_port [$block findBTerm "scan_in\[$c\]"]
    set out_port [$block findBTerm "scan_out\[$c\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no scan ports for chain $c"
    }
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net "scan_in_$c"]
        $in_port connect $port_net
    }
    lassign [pin_center $in_port] px py
    set input_buffer [new_cell $buffer_master "scan_in_buffer_$c" $px $py]
    [$input_buffer findITerm A] connect $port_net
    set data [new_net "scan_in_buffered_$c"]
    [$input_buffer findITerm Y] connect $data

    set polarity +
    set previous {}
    set position 0
    foreach flop $members {
        lassign $flop inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            lassign $previous previous_inst px py previous_domain
            set latch [new_cell $lockup_master "scan_lockup_${c}_$position" $px $py]
            [$latch findITerm D] connect $data
            [$latch findITerm CLK] connect [pin_net $previous_inst CLK]
            set data [new_net "scan_lockup_${c}_${position}_q"]
            [$latch findITerm Q] connect $data
            lappend record [list - [$latch getName] $lockup_master $previous_domain $polarity]
            incr lockups
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $data
        lappend record [list $position [$inst getName] [[$inst getMaster] getName] $domain $polarity]
        set polarity [expr {$polarity eq "+" ? "-" : "+"}]
        set qn [$inst findITerm QN]
        set data [$qn getNet]
        if {$data eq "NULL"} {
            set data [new_net "scan_q_${c}_$position"]
            $qn connect $data
        }
        set previous $flop
        incr position
    }

    # The RTL ties the scan outputs low; the tie and its buffers give way to the chain end.
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        if {$old_net ne "NULL"} {
            set old_driver [driver_of $old_net]
            if {$old_driver ne "NULL"} {
                lappend touched [[$old_driver getInst] getName]
            }
        }
        $buffer_input connect $data
    } else {
        if {$driver ne "NULL"} {
            lappend touched [[$driver getInst] getName]
            $driver disconnect
        }
        lassign [pin_center $out_port] px py
        set output_buffer [new_cell $buffer_master "scan_out_buffer_$c" $px $py]
        [$output_buffer findITerm A] connect $data
        [$output_buffer findITerm Y] connect $out_net
    }
    lappend records [list $c [llength $members] $polarity $record]
}

# DANGLING TIES
# Buffers and tie cells that drove the scan outputs and now drive nothing are removed.
proc has_sinks {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return 1
        }
    }
    return 0
}

set removed 0
while {[llength $touched] > 0} {
    set cell [$block findInst [lindex $touched 0]]
    set touched [lrange $touched 1 end]
    if {$cell eq "NULL" || ![regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} continue
    set output [lindex [$cell getITerms] [lsearch -exact [lmap iterm [$cell getITerms] {$iterm getIoType}] OUTPUT]]
    set output_net [$output getNet]
    if {$output_net ne "NULL" && [has_sinks $output_net]} continue
    set input [$cell findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    incr removed
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    if {$input_net ne "NULL"} {
        set upstream [driver_of $input_net]
        if {$upstream ne "NULL" && ![has_sinks $input_net]} {
            lappend touched [[$upstream getInst] getName]
        }
    }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop through its own buffer tree, built by halving each group
# of loads along its longer side until a group fits one buffer.
proc split_groups {loads limit} {
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut [expr {round([llength $sorted] * double($groups / 2) / $groups)}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
           [split_groups [lrange $sorted $cut end] $limit]
}

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set loads {}
foreach flop $flops {
    lassign $flop inst x y
    set se [$inst findITerm SE]
    if {[$se getNet] ne "NULL"} {
        $se disconnect
    }
    lappend loads [list $se $x $y]
}
set level 0
set tree_buffers 0
while {[llength $loads] > 16} {
    set next {}
    set index 0
    foreach group [split_groups $loads 24] {
        set sx 0.0
        set sy 0.0
        foreach load $group {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        set buffer [new_cell BUFx4_ASAP7_75t_L "scan_enable_buffer_${level}_$index" $x $y]
        set net [new_net "scan_enable_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr tree_buffers
    }
    set loads $next
    incr level
}
foreach load $loads {
    [lindex $load 0] connect $enable_net
}
global_connect

# HAND-OFF FILE
set lengths {}
foreach record $records {
    lappend lengths [lindex $record 1]
}
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set out [open $path w]
puts $out "# Scan chains of $::env(DESIGN_NAME), generated by flow/scan_stitch.tcl after global placement."
puts $out "# chain INDEX SCAN_IN SCAN_OUT FLOPS OUT_POLARITY, then one line per element in shift order,"
puts $out "# from scan_in: POSITION INSTANCE CELL CLOCK POLARITY. POSITION counts the flops from 0 and is"
puts $out "# \"-\" for a lockup latch. POLARITY is the element's input as seen from the scan_in port: \"+\" the"
puts $out "# bit as shifted in, \"-\" its complement, because every flop drives its successor from QN."
puts $out "# OUT_POLARITY is that of scan_out. Shift with scan_en high, one bit per rising clock edge."
foreach record $records {
    lassign $record c length polarity elements
    puts $out "chain $c scan_in\[$c\] scan_out\[$c\] $length $polarity"
    foreach element $elements {
        puts $out "  [string map {\\ {}} [join $element { }]]"
    }
}
close $out

puts "Scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "Scan: $lockups lockup latches, $removed tie and buffer cells removed, $tree_buffers scan enable buffers in $level levels"
puts "Scan: chain definitions in $path"
