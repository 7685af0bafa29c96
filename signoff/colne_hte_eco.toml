# Release 1.2: the metal-only ECO on the 1.1 layout (eco/). It includes the same limits and the
# modes, macros, crossings and test logic of release 1.1, and adds the frozen masks and the
# ECO's own targets. The RTL and bench are the patched copy that make writes to build/eco/src.
include = ["signoff/colne_hte.limits.toml", "signoff/colne_hte.common.toml", "$power_sources"]
name = "colne_hte_eco"
design = "build/eco/design.json"

[vars]
power_sources = "build/eco/power_sources.toml"

[files]
synth = "build/eco/synth/colne_hte_names.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_q*"]
reason = "BIST run level into its two-flop synchronizer in clk, which has no reset, so that a level left set after a run is not taken for a new rising edge when a core reset ends"

# RETIMED
# The ECO holds mv_abandon in a spare flop, which keeps its instance name, so the rtl check
# cannot pair it with the RTL's register by name. The equiv check's reference names that
# register after the flop (make eco-reference), so that check proves the flop's next state.
[[retimed]]
registers = ["u_rebal.mv_abandon"]
reason = "the spare flop spare_37_sdfh_0 holds u_rebal.mv_abandon under its own instance name; the equiv check, whose reference names the register after the flop, proves its next state"

# FROZEN MASKS
# Everything from V4 up is the 1.1 layout's, and so are the base layers, the placement, the pins
# and the clock tree. The spare flop that holds mv_abandon joins a clock leaf, so the tree gains
# that one sink.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_37_sdfh_0"]
reason = "spare_37_sdfh_0 is the spare flop that holds mv_abandon; the ECO clocks it from the nearest leaf of the ungated clk branch, so that leaf has one sink more"

# ECO TARGETS
# A metal-only change: no cell is added, removed, moved or resized, fill and decap included, and
# the nets that the ECO reroutes stay within the plan's estimate.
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
max = 90
