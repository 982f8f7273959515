# The metal-only trial of make spare-trial at the 100 MHz grade, for its timing. The 80 MHz
# configuration judges its frozen layout and structure.
include = ["signoff/rae_100.limits.toml", "signoff/rae.common.toml"]
design = "design_100.json"
patience = 3

[files]
synth = "build/synth/rae.v"
def = "build/spare_trial/results/6_final.def"
gds = "build/spare_trial/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0", LANE_PERIOD = "20.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload,cases=cases_100"
