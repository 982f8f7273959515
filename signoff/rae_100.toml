include = ["signoff/rae_100.limits.toml", "signoff/rae.common.toml"]
design = "design_100.json"
patience = 3

# the layout that both grades sign off
[files]
synth = "build/synth/rae.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# the 100 MHz grade
# The constraints take the grade's periods from these variables. The bench runs the cases that
# the model writes at the grade's periods.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0", LANE_PERIOD = "20.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the run whose activity gives power
[power]
workload = "test=workload,cases=cases_100"
