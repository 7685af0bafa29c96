set top $::env(TOP)

# MODEL
# The Liberty view alone: its cell, and the direction of each of its ports.
if {$::env(STEP) eq "model"} {
    puts "Reading the hand-off views"
    read_liberty $::env(MODEL)
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        puts "MISS: $::env(MODEL) has [llength $cells] cells named $top"
        exit 1
    }
    # report_lib_cell stops with a crash at the model's clock tree path groups, which have no
    # related pin, so the ports are listed here and the arcs are counted from the file.
    foreach pin [get_lib_pins */$top/*] {
        puts "Model port [get_full_name $pin] [get_property $pin direction]"
    }
    puts "READ FINISHED"
    exit 0
}

# NETLIST
foreach library $::env(LIBERTY) {
    read_liberty $library
}
puts "Reading the hand-off views"
read_verilog $::env(NETLIST)
link_design $top
puts "Netlist read: [llength [get_cells *]] instances"

# PARASITICS
# Each file is read in turn against the netlist. A driver may lack parasitics only where its
# net has no load, such as the unused carry outputs of the adder cells, which are not routed,
# and the spare cells, whose outputs are on no net.
if {$::env(STEP) eq "spef"} {
    set listing $::env(REPORT_DIR)/unannotated.txt
    foreach spef $::env(SPEFS) {
        puts "Reading $spef"
        read_spef $spef
        report_parasitic_annotation -report_unannotated > $listing
        set in [open $listing]
        set section ""
        set counts [dict create unannotated 0 loaded 0 partial 0]
        foreach line [split [read $in] \n] {
            if {[regexp {^Found \d+ unannotated} $line]} {
                set section unannotated
            } elseif {[regexp {^Found \d+ partially} $line]} {
                set section partial
            } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
                dict incr counts $section
                if {$section eq "unannotated"} {
                    # A pin on no net (a spare cell's output) makes the query warn that the
                    # net NULL is not found, so those two messages are held back for it.
                    suppress_msg 101 361
                    set net [get_nets -quiet -of_objects [get_pins $name]]
                    unsuppress_msg 101 361
                    if {$net eq "" || $net eq "NULL"} continue
                    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
                    if {[llength $loads] > 0} {
                        dict incr counts loaded
                        puts "Unannotated driver with loads: $name"
                    }
                }
            }
        }
        close $in
        puts "Annotation: [dict get $counts unannotated] drivers without parasitics, [dict get $counts loaded] of them with loads, [dict get $counts partial] partially annotated"
    }
    puts "READ FINISHED"
    exit 0
}

# CONSTRAINTS
# A mode's file is read against the netlist and timed once.
puts "Reading $::env(SDC)"
read_sdc $::env(SDC)
puts "Constraints read: [llength [all_clocks]] clocks"
report_wns
report_tns
puts "READ FINISHED"
