# The views are extracted by OpenROAD from the final DEF, as the sign-off extracts the layout,
# because the router's own extractor finds less coupling on long wires, the clock trunks among
# them, than the sign-off's.
source [file join [file dirname [info script]] handoff.tcl]

# The study of the extractors also runs this script in the router, on its own database and with
# other options.
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
}
# The flow's own use of this extraction keeps the netlist's names.
if {![info exists ::env(KEEP_NAMES)]} {
    rename_registers [ord::get_db_block]
}

# The technology LEF has no resistance for the cuts, so the kit's values are set before extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(CORNER)
set options [expr {[info exists ::env(OPTIONS)] ? $::env(OPTIONS) : ""}]
extract_parasitics -ext_model_file $::env(RULES) {*}$options
set written $::env(SPEF).raw
write_spef $written

# The writer stamps the time into the header. It is emptied so that a second build gives the same file.
set in [open $written]
set out [open $::env(SPEF) w]
set dated 0
while {[gets $in line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
        incr dated
    }
    puts $out $line
    if {[string match {\*NAME_MAP*} $line]} {
        break
    }
}
if {$dated != 1} {
    utl::error FLW 969 "$written has $dated date lines in its header, not one"
}
fcopy $in $out
close $in
close $out
file delete $written
