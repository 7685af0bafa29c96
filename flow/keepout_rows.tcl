source [file join [file dirname [info script]] geometry.tcl]

# KEEP-OUT ROWS
# Rows that cross the keep-out are split at its edges, so that no rail, tap or cell lies there.
# The rows that touch it above and below are split too, because the rail that they share with
# the keep-out is cut by its blockage and would leave their cells there without a supply.
set block [ord::get_db_block]
lassign [keepout_box] kx0 ky0 kx1 ky1
set left [dbu $kx0]
set right [dbu $kx1]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set bottom [dbu [expr {$ky0 - $row_height}]]
set top [dbu [expr {$ky1 + $row_height}]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x0) / $site_width}]
    set east_sites [expr {($x1 - $right) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site [expr {$x1 - $east_sites * $site_width}] $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
}
puts "Keep-out: $cut rows cut"
