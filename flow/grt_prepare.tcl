# MODES
# The global route's repairs time every mode. The wires are estimated from the placement before
# the modes are read, so that the port reference is chosen on them and not on bare pins.
estimate_parasitics -placement
source [file join [file dirname [info script]] timing_modes.tcl]
