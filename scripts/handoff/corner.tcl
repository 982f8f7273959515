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
set model $::env(LIBERTY).raw
write_timing_model -library_name rae_$::env(CORNER) -cell_name rae $model

retitle $model $::env(LIBERTY) "/* rae at $::env(CORNER), mode func: make views */"
