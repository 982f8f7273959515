# One corner alone is loaded: with several, every view would get the slow corner's clock-to-output.
source [file join [file dirname [info script]] handoff.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
# The comparison with the sign-off also models the block on the sign-off's own parasitics, which
# carry the names of synthesis.
if {![info exists ::env(KEEP_NAMES)]} {
    rename_registers [ord::get_db_block]
}
read_spef $::env(SPEF)

# timing model
# Port budgets count from the mean clock arrival of the built tree, as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set library [expr {$mode eq "func" ? "rae_$::env(CORNER)" : "rae_${mode}_$::env(CORNER)"}]
set model $::env(LIBERTY).raw
write_timing_model -library_name $library -cell_name rae $model
retitle $model $::env(LIBERTY) "/* rae at $::env(CORNER), mode $mode: make views */"

# checks behind the model
# The pulse widths and periods that the clock pins' cells and macros ask for, and in mode shift the
# resets' recovery and removal, which the model writer folds into setup and hold. The views drive no
# clock port, so the slews at the clock pins can be set for each point of the arcs' tables.
if {[info exists ::env(CHECKS)]} {
    report_check_types -min_pulse_width -min_period -verbose -max_count 1000000 -digits 4 > $::env(CHECKS).clocks.rpt
    if {[info exists ::env(RESETS)]} {
        reset_checks $::env(RESETS) $::env(CHECKS).resets.tsv {0 0.05 0.2 0.6 1.5}
    }
}
