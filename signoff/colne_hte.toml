# Release 1.1. The modes, macros, crossings and test logic that release 1.2 shares are in
# signoff/colne_hte.common.toml. The bump feed points are generated from the final DEF by the flow
# (signoff/power_sources.py), and runs that judge no layout include signoff/no_layout.toml instead.
include = ["signoff/colne_hte.limits.toml", "signoff/colne_hte.common.toml", "$power_sources"]
design = "design.json"

[vars]
power_sources = "build/flow/power_sources.toml"

[files]
synth = "build/flow/synth/colne_hte.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_q*"]
reason = "BIST run level into its two-flop synchronizer in clk, which the core reset clears"
