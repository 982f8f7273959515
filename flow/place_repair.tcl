source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] modes.tcl]

# setup repair with ideal clocks
# The regions are gone by now, so new buffers land beside their nets. Hold is left to the tree.
# Slack beyond the margin is given back for area and power, here and in every later repair.
set_opt_config -spend_slack 1
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
