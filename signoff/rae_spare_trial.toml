# Metal-only trial on a scratch copy of the final layout: an inverter pair from a spare cluster
# goes into one register's data input (make spare-trial). It is judged with the 80 MHz grade's
# limits and is not released.
include = ["signoff/rae.limits.toml", "signoff/rae.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/rae.v"
def = "build/spare_trial/results/6_final.def"
gds = "build/spare_trial/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "12.5", LANE_PERIOD = "25.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# Every cell, filler cells included, keeps its place and master, so the base layers stay as they
# are. Only the two spare inverters and the register whose data input they now drive change their
# connections, and logic allows the inverter pair.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["base_layers", "placement", "netlist", "logic", "ports", "pins", "outline"]
except = ["spare_*", "u_reg_port.kp[0]$_DFFE_PP0P_"]
reason = "the trial takes two spare inverters of one cluster off their tie net and puts them into the data input of u_reg_port.kp[0], so that only metal and via layers change"
