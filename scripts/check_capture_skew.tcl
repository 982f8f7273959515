source [file join [file dirname [info script]] arrivals.tcl]

set limit 0.6
set corner $::env(CORNER)
puts "capture skew at $corner: [load_layout]"

# A capture flop's figure is its pin-to-D delay less its clock-pin-to-CK delay, both midway between
# early and late. The data delay is the mean of rise and fall, from the arrival at the port.
proc data_delay {port d_pin} {
    set at_port [arrivals $port]
    set at_d [arrivals $d_pin]
    set delays {}
    dict for {key times} $at_d {
        if {[dict exists $at_port $key]} {
            lassign $times early late
            lassign [dict get $at_port $key] port_early port_late
            lappend delays [expr {($early - $port_early + $late - $port_late) / 2}]
        }
    }
    if {![llength $delays]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

foreach lane {0 1 2 3} {
    set ports [get_ports [list rx_data$lane* rx_frame$lane]]
    if {$lane in {0 3}} {
        set ports [concat $ports [get_ports rx_servo$lane]]
    }
    set figures {}
    foreach port $ports {
        set name [get_full_name $port]
        set captures {}
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend captures $pin
            }
        }
        check {[llength $captures] == 2} "$name reaches [llength $captures] capture flops, a rise and a fall one"
        foreach d_pin $captures {
            set flop [get_cells -of_objects $d_pin]
            set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
            set data [data_delay $port $d_pin]
            set clock [clock_latency $clock_pin [active_transition $clock_pin]]
            if {$data eq "" || [lindex $clock 0] ne "rx_clk$lane"} {
                check 0 "[get_full_name $d_pin] has no timed data or rx_clk$lane arrival"
                continue
            }
            lappend figures [list [expr {$data - [lindex $clock 1]}] [get_full_name $flop] $data [lindex $clock 1]]
        }
    }
    if {![llength $figures]} {
        check 0 "lane $lane has no capture flops"
        continue
    }
    set sorted [lsort -real -index 0 $figures]
    foreach figure $sorted {
        puts [format "  lane %d %-48s data %.3f ns clock %.3f ns difference %.3f ns" $lane [lindex $figure 1] [lindex $figure 2] [lindex $figure 3] [lindex $figure 0]]
    }
    set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
    check {$spread <= $limit} [format "lane %d capture skew %.3f ns at %s over %d flops, limit %.1f ns" $lane $spread $corner [llength $sorted] $limit]
}

finish "capture skew at $corner"
