source [file join [file dirname [info script]] modes.tcl]

# The electrical repair of the placement keeps half the slew limit in hand, so that long nets of
# weak cells leave placement no slower than 0.75 ns and its timing is not judged on slow edges. The
# later repairs work to the whole limit.
set ::env(SLEW_MARGIN) 50
