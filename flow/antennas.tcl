# final global routes
# The stage's repairs reroute only the nets that they touched, and left 3 to 5 tracks of overflow
# where a full route had left one. The whole design is routed globally again before the antennas
# are repaired, so that detailed routing starts from one full route (run overflow-1).
global_route -congestion_iterations 50 -verbose

# Antennas are repaired on the global routes with a margin below the allowed ratios, since the
# detailed routes run longer than their guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

source [file join [file dirname [info script]] figures.tcl]
write_figures global_route
