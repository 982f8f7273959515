source [file join [file dirname [info script]] .. flow clock_balance.tcl]

puts "clock taps: [load_layout]"

proc arrival {pin} {
    set found [clock_latency [get_pins [pin_name $pin]] r]
    expr {[llength $found] ? [lindex $found 1] : "nan"}
}

proc is_spare {pin} {
    string match spare_* [[$pin getInst] getName]
}

# one row for each tap of the trunk
set rows {}
foreach tap [trunk_taps] {
    set branch [driver_inst [$tap getNet]]
    set chain [delay_chain $branch]
    set sinks [sinks_below [output_net [$tap getInst]]]
    set registers 0
    set spares 0
    set macros 0
    set latencies {}
    foreach pin $sinks {
        if {[is_spare $pin]} {
            incr spares
        } elseif {[is_register $pin]} {
            incr registers
        } else {
            incr macros
        }
        lappend latencies [arrival $pin]
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lassign [[$tap getInst] getLocation] x y
    lappend rows [list [string map {\\ {}} [pin_name $tap]] [format %.0f [expr {$x / 1000.0}]] [format %.0f [expr {$y / 1000.0}]] \
        $registers $spares $macros \
        [llength $chain] [expr {[llength $chain] ? [join [lmap cell $chain {cell_name $cell}] +] : "none"}] [cell_name $branch] \
        [format %.3f [arrival [$branch findITerm A]]] [format %.3f [arrival $tap]] \
        [format %.3f [lindex $latencies 0]] [format %.3f $mean] [format %.3f [lindex $latencies end]]]
}

set header {tap x y registers spares sram delays cells branch at_branch at_tap earliest mean latest}
puts [join $header \t]
foreach row [lsort -real -decreasing -index end $rows] {
    puts [join $row \t]
}
