# The BIST configuration of the 1,333 MHz part: the same design, layout and limits as
# signoff/colne_hte_1333.toml, with power and static drop taken in the bist mode over the first
# BIST run of the testbench's run test=bist, which runs March C- on all twenty macros at once.
# It is run with --only power,ir.
include = ["signoff/colne_hte_1333.limits.toml", "signoff/colne_hte_1333.common.toml", "$power_sources"]
design = "design.json"

[vars]
power_sources = "build/flow/power_sources.toml"

[files]
synth = "build/flow/synth/colne_hte.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# POWER
# The first run is active from 805.9 to 3017.7 ns at 750 ps (make bist-power-window measures it
# and fails if this window leaves the run); the window stays a few cycles inside it.
[power]
mode = "bist"
workload = "test=bist"
from_ns = 810
to_ns = 3010
