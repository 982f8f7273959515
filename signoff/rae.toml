include = ["signoff/rae.limits.toml", "signoff/rae.common.toml"]
design = "design.json"
patience = 3

# the layout that both grades sign off
[files]
synth = "build/synth/rae.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# the 80 MHz grade
# The constraints take the grade's periods from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "12.5", LANE_PERIOD = "25.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the run whose activity gives power
[power]
workload = "test=workload"
