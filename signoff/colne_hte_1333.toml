# The 1,333 MHz part. The modes, macros, crossings and test logic are in
# signoff/colne_hte_1333.common.toml, which the BIST power configuration shares. The bump feed
# points are generated from the final DEF by the flow (signoff/power_sources.py), and runs that
# judge no layout include signoff/no_layout.toml instead.
include = ["signoff/colne_hte_1333.limits.toml", "signoff/colne_hte_1333.common.toml", "$power_sources"]
design = "design.json"

[vars]
power_sources = "build/flow/power_sources.toml"
power_corner = "TT"

[files]
synth = "build/flow/synth/colne_hte.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# POWER
# The BIST configuration, signoff/colne_hte_1333_bist.toml, takes the bist mode's power.
[power]
workload = "test=workload"
corner = "$power_corner"

# The macro clock gates of release 2.2 take this from 203.6 mW (release 2.1)
[[goal]]
figure = "power_mw"
max = 160.0

# FAULTS
[[fault]]
patch = "tests/faults/bist_start_late.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/bist_start_early.patch"
fails = "bench:run/test=bist"
