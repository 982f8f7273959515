include = ["signoff/rae.limits.toml", "signoff/rae.common.toml"]
design = "design.json"
patience = 3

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

# release 1.1: at least 10% less cell area and 5% less workload power than release 1.0.1 (602,288 um2
# and 166.9 mW, run release-1.0.1)
[[goal]]
figure = "cell_area_um2"
max = 542059

[[goal]]
figure = "power_mw"
max = 158.5
