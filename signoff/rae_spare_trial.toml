# Metal-only trial on a scratch copy of the final layout: an inverter pair from a spare cluster
# goes into one register's data input, and a spare flop takes over part of another register's loads
# as its copy (make spare-trial). It is judged and timed with the 80 MHz grade's limits, and
# rae_spare_trial_100.toml times it at 100 MHz. It is not released.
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
# are. The inverter pair changes the connections of two spare inverters and of the register whose
# data input they drive, and logic allows the pair. The spare flop copies early_taps[24] of engine
# 2's canceller and drives four of its loads, so the flop and those four gates change their
# connections, and the 18 sum_early registers behind the gates read the copy in place of the
# register, which logic does not allow. These names hold for the layout of run release-1.3.1; the
# trial prints its own choice.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["base_layers", "placement", "netlist", "logic", "ports", "pins", "outline"]
except = [
    "spare_*",
    "u_reg_port.kp[3]$_DFFE_PP0P_",
    "_50022_",
    "_54788_",
    "_54794_",
    "_54804_",
    "g_engine[2].u_engine.u_xtalk.sum_early[0]",
    "g_engine[2].u_engine.u_xtalk.sum_early[1]",
    "g_engine[2].u_engine.u_xtalk.sum_early[2]",
    "g_engine[2].u_engine.u_xtalk.sum_early[3]",
    "g_engine[2].u_engine.u_xtalk.sum_early[4]",
    "g_engine[2].u_engine.u_xtalk.sum_early[5]",
    "g_engine[2].u_engine.u_xtalk.sum_early[6]",
    "g_engine[2].u_engine.u_xtalk.sum_early[7]",
    "g_engine[2].u_engine.u_xtalk.sum_early[8]",
    "g_engine[2].u_engine.u_xtalk.sum_early[9]",
    "g_engine[2].u_engine.u_xtalk.sum_early[10]",
    "g_engine[2].u_engine.u_xtalk.sum_early[11]",
    "g_engine[2].u_engine.u_xtalk.sum_early[12]",
    "g_engine[2].u_engine.u_xtalk.sum_early[13]",
    "g_engine[2].u_engine.u_xtalk.sum_early[14]",
    "g_engine[2].u_engine.u_xtalk.sum_early[15]",
    "g_engine[2].u_engine.u_xtalk.sum_early[16]",
    "g_engine[2].u_engine.u_xtalk.sum_early[17]",
]
reason = "the trial takes two spare inverters of one cluster off their tie net and puts them into the data input of u_reg_port.kp[3], and takes a spare flop off its ties as a copy of g_engine[2].u_engine.u_xtalk.early_taps[24] on the same clock leaf, with that register's data and reset and four of its loads (_50022_, _54788_, _54794_, _54804_), so that only metal and via layers change and the sum_early registers behind those loads read the copy"
