source [file join [file dirname [info script]] padding.tcl]

# met3 reserve
# The via stacks of the met4 straps already take half of the met3 tracks out where they cross, so
# the stock reserve of 20% on met3 left single tracks of overflow beside the straps. met3 keeps
# 10%, and the other layers the stock 20% (run overflow-1).
set_global_routing_layer_adjustment met3 0.1

# trunk balance on the global routes
# The balance after the tree rests on estimates from placement. The design is routed globally once
# here and the trunk balanced again on those routes, which the detailed routes follow closely. The
# flow's own global routing then starts afresh.
source [file join [file dirname [info script]] clock_balance.tcl]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
balance_trunk {estimate_parasitics -global_routing}
balance_banks {estimate_parasitics -global_routing}
detailed_placement
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's repairs of this stage time both modes on the tree as built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

# setup margin of this stage
# The global routes' estimate read setup 0.73 ns worse than the tree stage had left it, and the
# repair here sized up 3,826 cells (16,000 um2) to mend 30 endpoints, which the routed layout's
# extraction then showed with 0.55 ns to spare; with a margin of -0.6 ns it still sized up 1,461
# (run place-3). Setup is therefore repaired here only where it misses by more than 2 ns, and the
# last repair on the routed layout's extraction (route_repair.tcl) takes the rest. Hold is repaired
# here as before.
set ::env(SETUP_SLACK_MARGIN) -2.0
