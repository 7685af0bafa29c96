source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# PIN LIST
# Every signal pin keeps the position, layer and size that release 1.2 gave it, so that
# release 2.0 is a drop-in for it.
set list_path [file join [file dirname [info script]] pin_list.txt]
set listed [dict create]
set file [open $list_path]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        design {
            if {[lindex $fields 1] ne [$block getName]} {
                error "pin list is of [lindex $fields 1], the design is [$block getName]"
            }
        }
        die {
            set die [$block getDieArea]
            set actual [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [microns $value]}]
            if {$actual ne [lmap value [lrange $fields 1 end] {format %.3f $value}]} {
                error "die is $actual, the pin list was made for [lrange $fields 1 end]"
            }
        }
        pin {
            dict set listed [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
            error "pin list: line not understood: $line"
        }
    }
}
close $file

# PORTS AGAINST THE LIST
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set unlisted {}
foreach name $ports {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
set strangers {}
foreach name [dict keys $listed] {
    if {$name ni $ports} {
        lappend strangers $name
    }
}
if {[llength $unlisted] > 0} {
    error "ports missing from the pin list: $unlisted"
}
if {[llength $strangers] > 0} {
    error "listed pins that are no port of the design: $strangers"
}

# PLACEMENT
# place_pin without -placed_status fixes the pin, so the IO placer leaves it where it is.
dict for {name fields} $listed {
    lassign $fields direction layer x y width height
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne $direction} {
        error "port $name is [$bterm getIoType], listed $direction"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    set box [$bterm getBBox]
    set corners [list [dbu [expr {$x - $width / 2}]] [dbu [expr {$y - $height / 2}]] \
        [dbu [expr {$x + $width / 2}]] [dbu [expr {$y + $height / 2}]]]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $corners} {
        error "port $name went to [$box xMin] [$box yMin] [$box xMax] [$box yMax] in database units, listed $corners"
    }
}
puts "Pins: [dict size $listed] ports fixed at their listed positions"
