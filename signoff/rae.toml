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

# The committed abstract and timing models are those that make views builds from this layout.
[[rebuilt]]
committed = "views/rae.lef"
built = "build/handoff/rae.lef"

[[rebuilt]]
committed = "views/rae_*.lib"
built = "build/handoff/rae_*.lib"
