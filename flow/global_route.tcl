source [file join [file dirname [info script]] padding.tcl]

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
detailed_placement
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's repairs of this stage time both modes on the tree as built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
