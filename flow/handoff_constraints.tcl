source [file join [file dirname [info script]] handoff_sdc.tcl]

# LIBRARIES AND PARASITICS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(LAYOUT_ODB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF_$corner)
}

# CONSTRAINTS
# The mode is timed at every corner while its constraints are read, so that each port budget's
# reference register is the one nearest the mean clock arrival at all of them. The result is
# written out flat, with those references resolved and nothing left to source.
set ::clock_tree_built 1
puts "Mode constraints: reading $::env(MODE_SDC)"
source $::env(MODE_SDC)
puts "Mode constraints: read"
write_sdc $::env(RESOLVED_SDC)

# CORNER NEUTRAL
# The writer names the library of each driving cell, which is that of the first corner read.
# The name is dropped, so that the file reads at any corner. The derates on the macros come out
# once for each corner's copy of their library, and are kept once.
set commands {}
foreach command [sdc_commands $::env(RESOLVED_SDC)] {
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        regsub {\s-library\s+\S+} $command {} command
    }
    if {[regexp {^\s*set_timing_derate\s} $command] && $command in $commands} continue
    lappend commands $command
}
write_sdc_commands $::env(RESOLVED_SDC) $commands
