# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
if {!$::scan_timing} {
    set_load 5 [get_ports res_*]
}

source /opt/signoff/sdc.tcl
set ::clock_words [dict create clk [at_mean_arrival clk] pclk [at_mean_arrival pclk] tck [at_mean_arrival tck]]

proc tester_share {clock} {
    expr {0.45 * [get_property [get_clocks $clock] period]}
}

# In the scan modes the tester drives every port, so each one gets the tester's share of the period.
proc port_budget {functional_ps clock} {
    if {$::scan_timing} {
        return [tester_share $clock]
    }
    return $functional_ps
}

proc constrain_inputs {clock max_ps ports} {
    set words [dict get $::clock_words $clock]
    set_input_delay {*}$words -max $max_ps $ports
    set_input_delay {*}$words -min 0 $ports
}

proc constrain_outputs {clock max_ps ports} {
    set words [dict get $::clock_words $clock]
    set_output_delay {*}$words -max $max_ps $ports
    set_output_delay {*}$words -min 0 $ports
}

# LOOKUP REQUEST AND RESULT
constrain_inputs clk [port_budget 333 clk] [get_ports lkp_*]
constrain_outputs clk [port_budget 333 clk] [get_ports res_*]

# LEARNING PORT
constrain_inputs clk [port_budget 417 clk] [get_ports lrn_* -filter "direction == input"]
constrain_outputs clk [port_budget 417 clk] [get_ports lrn_* -filter "direction == output"]

# APB
constrain_inputs pclk [port_budget 2500 pclk] [get_ports apb_* -filter "direction == input"]
constrain_outputs pclk [port_budget 2500 pclk] [get_ports apb_* -filter "direction == output"]

# TAP
# The TAP drives tap_tdo from the falling edge of tck, and the tester samples it on the rising edge.
constrain_inputs tck [tester_share tck] [get_ports {tap_tms tap_tdi}]
constrain_outputs tck [tester_share tck] [get_ports tap_tdo]

# SCAN
# The scan enable reaches every domain and is held by case analysis in every mode.
constrain_inputs clk [tester_share clk] [get_ports scan_en]

# A chain end is timed on the clock of the register that it reaches through buffers and inverters.
# Before the chains are stitched a scan port reaches no register, and it is then timed on clk.
proc chain_end_clock {port} {
    if {[get_property $port direction] eq "input"} {
        lassign {input output} toward away
    } else {
        lassign {output input} toward away
    }
    set net [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set pins [get_pins -quiet -of_objects $net -filter "direction == $toward"]
        if {[llength $pins] != 1} break
        set cell [get_cells -of_objects $pins]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set clocks [get_property $pin clocks]
                # A chain may end on a wrapper's observation flop, whose clock gate the functional
                # mode holds off, so its clock pin carries no clock there.
                if {[llength $clocks] == 0} {
                    return clk
                }
                return [get_property [lindex $clocks 0] name]
            }
        }
        set through [get_pins -quiet -of_objects $cell -filter "direction == $away"]
        if {[llength $through] != 1} break
        set net [get_nets -of_objects $through]
    }
    return clk
}

foreach port [get_ports {scan_in[*]}] {
    set clock [chain_end_clock $port]
    constrain_inputs $clock [tester_share $clock] $port
}
foreach port [get_ports {scan_out[*]}] {
    set clock [chain_end_clock $port]
    constrain_outputs $clock [tester_share $clock] $port
}

# RESETS
# In the scan modes the reset synchronizers are bypassed and the tester drives the resets as data.
# In functional operation they are asynchronous and bounded with the crossings.
if {$::scan_timing} {
    constrain_inputs clk [tester_share clk] [get_ports rst_n]
    constrain_inputs pclk [tester_share pclk] [get_ports presetn]
    constrain_inputs tck [tester_share tck] [get_ports trst_n]
}
