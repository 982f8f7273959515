# ECO 1 on release 1.0: the register port withdraws an acknowledged request once the buf_clk side
# sees the core reset. The patched RTL, model and bench runs are a copy in build/eco/source, and
# the layout is release 1.0's routed database with two gates changed.
include = ["signoff/rae.limits.toml", "signoff/rae.common.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/rae.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# the run whose activity gives power, as the sign-off names the copy's workload run
[power]
workload = "test=workload,cases=cases"

# Only the two gates of the change and the fill around them may differ from release 1.0.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_43467_"]
reason = "the or3b that decodes the accept term is replaced by an or4b, which also reads reg_ack"

# the ECO's own targets: one gate replaced and one added, nothing else moved
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# The committed abstract and timing models are those that make views builds from the ECO's layout.
[[rebuilt]]
committed = "views/rae.lef"
built = "build/handoff/rae.lef"

[[rebuilt]]
committed = "views/rae_*.lib"
built = "build/handoff/rae_*.lib"
