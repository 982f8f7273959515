# Antennas are repaired on the global routes with a margin below the allowed ratios, since the
# detailed routes run longer than their guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

source [file join [file dirname [info script]] figures.tcl]
write_figures global_route
