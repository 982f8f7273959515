source [file join [file dirname [info script]] padding.tcl]

# setup repair with ideal clocks
# The regions are gone by now, so new buffers land beside their nets. Hold is left to the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
