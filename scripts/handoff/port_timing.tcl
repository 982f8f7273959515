# Setup and hold slack of every input and the latest and earliest arrival at every output, from
# either the routed block or its timing model in a wrapper with the same ports.
source [file join [file dirname [info script]] handoff.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[info exists ::env(MODEL)]} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design rae_wrapper
} else {
    read_db $::env(DATABASE)
    if {![info exists ::env(KEEP_NAMES)]} {
        rename_registers [ord::get_db_block]
    }
    read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
puts $out "port\tdirection\tsetup\thold\tlatest\tearliest"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set latest [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
    set earliest [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
    puts $out [join [list [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min] $latest $earliest] \t]
}
close $out

# In mode shift the resets' recovery and removal, against each clock edge at the port.
if {[info exists ::env(RESETS)]} {
    reset_checks $::env(RESETS) [file rootname $::env(OUT)].resets.tsv
}
