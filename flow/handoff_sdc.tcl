# SDC COMMANDS
# The commands of a written SDC file, each with its continuation lines joined.
proc sdc_commands {path} {
    set in [open $path]
    set commands {}
    set command ""
    foreach line [split [read $in] \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        lappend commands $command
        set command ""
    }
    close $in
    if {$command ne ""} {
        lappend commands $command
    }
    return $commands
}

proc write_sdc_commands {path commands} {
    set out [open $path w]
    puts $out [join $commands \n]
    close $out
}
