# Release 2.1: the metal-only ECO on the 2.0 layout (eco/). It includes the same limits and the
# modes, macros, crossings and test logic of release 2.0, and adds the frozen masks and the ECO's
# own targets. The RTL and testbench are the patched copy that make writes to build/eco/src.
include = ["signoff/colne_hte_1333.limits.toml", "signoff/colne_hte_1333.common.toml", "$power_sources"]
design = "$eco_design"

[vars]
power_sources = "build/eco/power_sources.toml"
eco_design = "build/eco/design.json"

[files]
synth = "build/eco/synth/colne_hte.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# FROZEN MASKS
# Everything from V4 up is the 2.0 layout's, and so are the base layers, the placement, the pins
# and the clock tree, apart from the branch that the ECO adds.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_42_inv_1", "u_tap.instruction_q*", "u_tap.scan_mode_q*", "u_tap.bist_run_q*"]
reason = "the ECO clocks the TAP's instruction register (u_tap.instruction_q, four flops) and its two mode registers (u_tap.scan_mode_q, u_tap.bist_run_q) from the falling edge of tck through the spare inverter spare_42_inv_1, which takes its input from a tck leaf, so the tree gains that branch and those six sinks move onto it"

# ECO TARGETS
# A metal-only change: no cell is added, removed, moved or resized, fill and decap included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# FAULTS
[[fault]]
patch = "tests/faults/bist_start_late.patch"
build = "make eco-sources ECO_BUILD=$(dirname $eco_design)"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/bist_start_early.patch"
build = "make eco-sources ECO_BUILD=$(dirname $eco_design)"
fails = "bench:run/test=bist"
