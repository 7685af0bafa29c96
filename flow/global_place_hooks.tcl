# SCAN CHAINS AND SPARE CELLS
# The spares are added once the chains are stitched, so that no chain takes them.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
