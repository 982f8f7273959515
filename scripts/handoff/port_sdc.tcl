# The sign-off's SDC counts port delays from a register clock pin near the mean arrival, which
# at_mean_arrival picks from the clock tree as built. The hand-off SDC writes them as plain numbers
# against the clock edge at the port: each delay gains the pin's late arrival for -max and its early
# arrival for -min, as the sign-off's timer takes them for inputs and outputs alike.
source [file join [file dirname [info script]] handoff.tcl]
source [file join [file dirname [info script]] .. arrivals.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
# The comparison with the sign-off reads the sign-off's parasitics, which carry the names of synthesis.
if {![info exists ::env(KEEP_NAMES)]} {
    rename_registers [ord::get_db_block]
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set written $::env(OUT).raw
write_sdc -digits 6 $written
set in [open $written]
set lines [split [string trimright [read $in] \n] \n]
close $in
file delete $written

# port delays
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-clock_fall )?-(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved 0
set body {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {[string first -reference_pin $line] < 0} {
        lappend body $line
        continue
    }
    if {![regexp $pattern $line -> command delay clock fall bound middle pin rest]} {
        utl::error FLW 964 "a reference pin that this script can't resolve: $line"
    }
    if {$fall ne ""} {
        utl::error FLW 965 "a reference pin on a falling clock edge: $line"
    }
    set found [arrivals $pin]
    if {![dict exists $found [list $clock ^ r]]} {
        utl::error FLW 966 "$clock does not reach the reference pin $pin"
    }
    lassign [dict get $found [list $clock ^ r]] early late
    set latency [expr {$bound eq "max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    lappend body [format "%s %.6f -clock \[get_clocks {%s}\] -%s %s%s" $command $value $clock $bound $middle $rest]
    incr resolved
}
if {!$resolved} {
    utl::error FLW 967 "$::env(SDC) names no reference pin, so its port delays were not counted from the tree"
}

set out [open $::env(OUT) w]
puts $out "# rae, mode $::env(MODE), corner $::env(CORNER): make views"
puts $out "# Port delays are counted from the clock edge at the port and include the routed tree's latency at this corner."
puts $out [join $body \n]
close $out
utl::info FLW 968 "$resolved port delays resolved against the tree"
