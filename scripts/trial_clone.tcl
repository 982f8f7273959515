source [file join [file dirname [info script]] arrivals.tcl]

set corner $::env(CORNER)
puts "the clone at $corner: [load_layout]"

# clock pins of the register and its clone
set wanted [dict create [string map {\\ {}} $::env(REGISTER)] register [string map {\\ {}} $::env(CLONE)] clone]
set found {}
foreach pin [all_registers -clock_pins] {
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $wanted $cell]} {
        dict set found [dict get $wanted $cell] $pin
    }
}

set latencies {}
foreach role {register clone} {
    if {![dict exists $found $role]} {
        utl::error FLW 956 "no clock pin of the $role in the layout"
    }
    set pin [dict get $found $role]
    set latency [clock_latency $pin [active_transition $pin]]
    if {![llength $latency]} {
        utl::error FLW 957 "no clock reaches [get_full_name $pin]"
    }
    dict set latencies $role $latency
    puts [format "%s %s: %s at %.3f ns" $corner $role [get_full_name $pin] [lindex $latency 1]]
}
lassign [dict get $latencies clone] clone_clock clone_latency
lassign [dict get $latencies register] register_clock register_latency
puts [format "%s: clone %.3f ns on %s, register %.3f ns on %s, clone minus register %+.1f ps" $corner \
    $clone_latency $clone_clock $register_latency $register_clock [expr {1000 * ($clone_latency - $register_latency)}]]

# worst slack of the clone's own paths
set clone_cell [get_cells -of_objects [dict get $found clone]]
set clone_data [get_pins -of_objects $clone_cell -filter "lib_pin_name == D"]
set clone_output [get_pins -of_objects $clone_cell -filter "lib_pin_name == Q"]
foreach {label options} [list "into D" [list -to $clone_data] "from Q" [list -through $clone_output]] {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            utl::error FLW 958 "no $delay path $label of the clone"
        }
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts [format "%s: clone %s, setup slack %s ns, hold slack %s ns, core_clk %.1f ns" $corner $label {*}$slacks \
        [get_property [get_clocks core_clk] period]]
}
