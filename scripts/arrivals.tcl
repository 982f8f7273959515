set passed 0
set failed 0

proc check {condition text} {
    upvar #0 passed passed failed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
        puts "PASS: $text"
    } else {
        incr failed
        puts "FAIL: $text"
    }
}

# The design, its constraints with clocks propagated, and the routed parasitics if SPEF names
# them, else the estimate from placement.
proc load_layout {} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_def $::env(DEF)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts "grade: core_clk [get_property [get_clocks core_clk] period] ns, rx_clk0 [get_property [get_clocks rx_clk0] period] ns"
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        return "extracted parasitics"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return "parasitics estimated from placement"
}

# Arrivals at a pin as {clock edge transition} {early late}, in ns, from the timer's report.
proc arrivals {pin {scene ""}} {
    if {$scene eq ""} {
        with_output_to_variable text { report_arrival -digits 6 $pin }
    } else {
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    }
    set found {}
    foreach line [split $text \n] {
        if {![regexp {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            dict set found [list $clock $edge r] [list $rise_early $rise_late]
        }
        if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            dict set found [list $clock $edge f] [list $fall_early $fall_late]
        }
    }
    return $found
}

# The insertion delay of a clock pin's active transition, midway between early and late, and the
# clock that brings it: {clock latency}, or {} if no clock reaches the pin.
proc clock_latency {pin transition {scene ""}} {
    dict for {key times} [arrivals $pin $scene] {
        lassign $key clock edge arrived
        if {$arrived ne $transition} {
            continue
        }
        # every clock of the block rises at 0 and falls at half its period
        set start [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
        return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $start}]]
    }
    return {}
}

proc active_transition {pin} {
    expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "f" : "r"}
}

proc finish {name} {
    upvar #0 passed passed failed failed
    puts "$name: $passed passed, $failed failed"
    if {$failed || !$passed} {
        utl::error FLW 990 "$name: $failed checks failed"
    }
}
