source [file join [file dirname [info script]] arrivals.tcl]

set limits {
    core_clk {insertion 3.5 skew 0.7}
    rx_clk0 {insertion 3.0}
    rx_clk1 {insertion 3.0}
    rx_clk2 {insertion 3.0}
    rx_clk3 {insertion 3.0}
}

puts "clocks: [load_layout]"

# sinks
# Every register clock pin and every SRAM clock pin counts. Clock gates are part of the tree.
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sinks [get_pins -of_objects $macros -filter "name == clk0 || name == clk1"]
foreach pin [all_registers -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}

set latencies {}
set seen {}
foreach pin $sinks {
    if {[dict exists $seen [get_full_name $pin]]} {
        continue
    }
    dict set seen [get_full_name $pin] 1
    set found [clock_latency $pin [active_transition $pin]]
    if {[llength $found]} {
        dict lappend latencies [lindex $found 0] [list [lindex $found 1] [get_full_name $pin]]
    }
}

foreach clock [lsort [dict keys $limits]] {
    check {[dict exists $latencies $clock]} "$clock reaches its registers"
    if {![dict exists $latencies $clock]} {
        continue
    }
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 0}]] / [llength $sorted]}]
    puts [format "%s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock [llength $sorted] $earliest $latest $mean $skew]
    foreach sink [concat [lrange $sorted 0 2] [lrange $sorted end-4 end]] {
        puts [format "  %.3f ns %s" {*}$sink]
    }
    foreach sink $sorted {
        if {[string match *u_macro/clk* [lindex $sink 1]]} {
            puts [format "  %.3f ns %s" {*}$sink]
        }
    }
    set limit [dict get $limits $clock insertion]
    check {$latest <= $limit} [format "%s insertion %.3f ns, limit %.1f ns" $clock $latest $limit]
    if {[dict exists $limits $clock skew]} {
        set limit [dict get $limits $clock skew]
        check {$skew <= $limit} [format "%s skew %.3f ns, limit %.1f ns" $clock $skew $limit]
    }
}
foreach clock [lsort [dict keys $latencies]] {
    if {![dict exists $limits $clock]} {
        set sorted [lsort -real -index 0 [dict get $latencies $clock]]
        puts [format "%s: %d sinks, insertion %.3f to %.3f ns, no limit" $clock [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0]]
    }
}

set macro_pins [llength [lsearch -all [concat {*}[dict values $latencies]] *u_macro/clk*]]
check {[llength $macros] && $macro_pins == 2 * [llength $macros]} "$macro_pins of [expr {2 * [llength $macros]}] SRAM clock pins are clocked"

finish clocks
