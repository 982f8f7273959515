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
