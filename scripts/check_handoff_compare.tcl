set top $::env(TOP)

# DESIGN
# Flat: the routed netlist with its parasitics. Model: the Liberty view, one instance of it
# in a wrapper with the block's ports.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
puts "Reading the design"
read_verilog $::env(NETLIST)
link_design $::env(LINK_TOP)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# CONSTRAINTS
# Both sides get the clocks, loads and global derates of the functional mode, a zero delay on
# every compared port and no clock uncertainty, so that they differ only in how the block is
# described. The flat side also keeps the macro derates and the case analysis.
read_sdc $::env(SDC)
set_clock_uncertainty 0 [all_clocks]
foreach {port direction clock} $::env(PORTS) {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
puts "Constraints read"

# PORT TIMING
# Setup at an input is the time before the capturing clock edge at the clock port by which the
# data must be there: the path's delay, less the capturing clock's latency, plus the check's
# margin. Clock-to-output is the latest arrival at an output after the clock's rising edge at
# time zero.
foreach {port direction clock} $::env(PORTS) {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$direction eq "input" && ![$end is_check]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        puts "PORT $port $direction $clock none"
        continue
    }
    if {$direction eq "input"} {
        set value [expr {[$worst data_arrival_time] - [$worst target_clk_delay] + [$worst margin]}]
    } else {
        set value [$worst data_arrival_time]
    }
    puts [format "PORT %s %s %s %.2f" $port $direction $clock [sta::time_sta_ui $value]]
}
puts "COMPARE FINISHED"
