include = ["signoff/rae.limits.toml", "signoff/rae.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/rae.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# the run whose activity gives power
[power]
workload = "test=workload"

# release 1.1: at least 10% less cell area and 5% less workload power than release 1.0.1 (602,288 um2
# and 166.9 mW, run release-1.0.1)
[[goal]]
figure = "cell_area_um2"
max = 542059

[[goal]]
figure = "power_mw"
max = 158.5

# The committed abstract and timing models are those that make views builds from this layout.
[[rebuilt]]
committed = "views/rae.lef"
built = "build/handoff/rae.lef"

[[rebuilt]]
committed = "views/rae_*.lib"
built = "build/handoff/rae_*.lib"
