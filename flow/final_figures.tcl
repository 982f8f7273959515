source [file join [file dirname [info script]] figures.tcl]
write_figures final antenna_violations [ant::antenna_violation_count]
