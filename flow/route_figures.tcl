# The database is written after this hook, and extraction would drop the router's patches, so the
# routed slack here rests on the global routes.
estimate_parasitics -global_routing

source [file join [file dirname [info script]] figures.tcl]
write_figures route router_violations [drt::detailed_route_num_drvs] antenna_violations [ant::antenna_violation_count]
