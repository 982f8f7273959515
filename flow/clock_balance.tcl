# Balance of the core_clk trunk, used after the tree is built and again on the first global routes.
# The tree builder balances each leaf tree on its own, so the taps of the trunk end at different
# insertion delays, and the gated trees of the engines are deeper than the ungated groups. Each tap
# that ends early gets clock delay cells ahead of its branch buffer, and each one that ends late
# loses some, until the latest sink below every tap lies within 30 ps of the latest sink below the
# taps that have none.
source [file join [file dirname [info script]] .. scripts arrivals.tcl]

set ::delay_cells {clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}

proc driver_inst {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc sinks_below {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|clkbuf|clkinv|clkdlybuf)} $master] && [output_net $inst] ne "NULL"} {
            lappend sinks {*}[sinks_below [output_net $inst]]
        } elseif {[regexp {^sky130_fd_sc_hd__s?e?df|^sky130_sram} $master]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc is_register {pin} {
    regexp {^sky130_fd_sc_hd__s?e?df} [[[$pin getInst] getMaster] getName]
}

# the latest insertion delay of the sinks below a tap at the slow corner
# Below an engine's gate the delay banks' branches have a balance of their own, which follows the
# registers, so a tap with registers is judged on its registers alone.
proc tap_latency {tap} {
    set sinks [sinks_below [output_net [$tap getInst]]]
    set registers [lmap pin $sinks {expr {[is_register $pin] ? $pin : [continue]}}]
    set latest ""
    foreach pin [expr {[llength $registers] ? $registers : $sinks}] {
        set found [clock_latency [get_pins [pin_name $pin]] r slow]
        if {[llength $found] && ($latest eq "" || [lindex $found 1] > $latest)} {
            set latest [lindex $found 1]
        }
    }
    if {$latest eq ""} {
        utl::error FLW 984 "no clocked sink below [[$tap getInst] getName]"
    }
    return $latest
}

# The taps are the ungated tap buffers, the engine clock gates and the tap bank clock gates. Each has a branch buffer, and
# ahead of it the chain of delay cells from the root, nearest the branch last.
proc trunk_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match core_clk_tap_* $name]} {
            lappend taps [$inst findITerm A]
        } elseif {[string match {g_engine\\\[?\\\].u_gate.u_cell} $name] || [string match {u_tap_store.u_gate_??.u_cell} $name]} {
            lappend taps [$inst findITerm CLK]
        }
    }
    return $taps
}

# the buffer that drives the tap's leaf tree: the tap buffer itself, the one behind an engine's gate,
# or none behind a tap bank's gate, which drives its clock pin alone
proc local_buffer {tap} {
    set inst [$tap getInst]
    if {[string match core_clk_tap_* [$inst getName]]} {
        return $inst
    }
    if {[string match u_tap_store.* [$inst getName]]} {
        return {}
    }
    foreach pin [[output_net $inst] getITerms] {
        if {[$pin isInputSignal] && [string match core_clk_gate_driver_* [[$pin getInst] getName]]} {
            return [$pin getInst]
        }
    }
    utl::error FLW 983 "no buffer behind [$inst getName]"
}

proc delay_chain {branch} {
    set chain {}
    set driver [driver_inst [[$branch findITerm A] getNet]]
    while {$driver ne "NULL" && [string match clock_delay_* [$driver getName]]} {
        set chain [linsert $chain 0 $driver]
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return $chain
}

proc delay_size {delay} {
    lsearch $::delay_cells [string map {sky130_fd_sc_hd__ {}} [[$delay getMaster] getName]]
}

proc resize_delay {delay size} {
    replace_cell [get_cells [$delay getName]] [get_lib_cells */sky130_fd_sc_hd__[lindex $::delay_cells $size]]
}

set ::branch_cells {clkbuf_16 buf_12 clkbuf_8 buf_6 clkbuf_4 clkbuf_2}

proc resize_branch {branch size} {
    replace_cell [get_cells [$branch getName]] [get_lib_cells */sky130_fd_sc_hd__[lindex $::branch_cells $size]]
}

# A smaller buffer on a long wire slows its edge, so a size is taken only while the edge at every
# pin that it drives stays within 0.65 ns at the slow corner, which leaves room for the extraction
# under the clocks' limit.
set ::max_trunk_slew 0.65

# A buffer that drives register or SRAM clock pins itself is held to 0.22 ns, because the sign-off
# holds clock pins to 150 ps at the typical corner, and a tap buffer trimmed to clkbuf_2 gave its
# registers 181 ps there (run clock-2).
set ::max_sink_slew 0.22

proc slew_limit {inst} {
    foreach pin [[output_net $inst] getITerms] {
        if {[$pin isInputSignal] && [regexp {^sky130_fd_sc_hd__s?e?df|^sky130_sram} [[[$pin getInst] getMaster] getName]]} {
            return $::max_sink_slew
        }
    }
    return $::max_trunk_slew
}

proc driven_slew {inst} {
    set worst 0.0
    foreach pin [[output_net $inst] getITerms] {
        if {[$pin isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [pin_name $pin]] slew_max])}]
        }
    }
    return $worst
}

proc cell_name {inst} {
    string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]
}

proc abs_error {latency target} {
    expr {abs($latency - $target)}
}

proc remove_delay {entry delay} {
    set inner [$entry getNet]
    $entry disconnect
    $entry connect [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $inner
}

# The trunk is kept out of repair, so its cells and nets are freed while the balance works on them.
proc trunk_objects {} {
    set objects {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(core_clk_root|core_clk_branch_|clock_delay_|bank_clock_)} [$inst getName]]} {
            lappend objects $inst [output_net $inst]
        } elseif {[regexp {^(core_clk_tap_|core_clk_gate_driver_)} [$inst getName]]} {
            lappend objects $inst
        }
    }
    return $objects
}

# $estimate is the command that brings the parasitics up to date after each change. On the routed
# layout only the sizes change ($resize_only), as in balance_banks below.
proc balance_trunk {estimate {resize_only 0}} {

    # A buffer that changes size may no longer fit where it was fixed, so legalization may move it.
    foreach object [trunk_objects] {
        $object setDoNotTouch 0
        if {[string match *odb__dbInst $object] && [$object getPlacementStatus] eq "FIRM"} {
            $object setPlacementStatus PLACED
        }
    }
    set tolerance 0.03
    set taps [trunk_taps]
    set branches [lmap tap $taps {driver_inst [$tap getNet]}]
    {*}$estimate

    # Each delay cell takes load off the root and moves every tap a little, so the balance is
    # repeated until a pass changes nothing.
    for {set pass 1} {$pass <= 4} {incr pass} {
        set latencies [lmap tap $taps {tap_latency $tap}]
        set references [lmap latency $latencies branch $branches {
            expr {[llength [delay_chain $branch]] ? [continue] : $latency}
        }]
        set target [tcl::mathfunc::max {*}[expr {[llength $references] ? $references : $latencies}]]
        set changes 0
        foreach tap $taps branch $branches latency $latencies {
            set before $latency
            set entry [$branch findITerm A]
            lassign [$branch getLocation] x y
            set chain [delay_chain $branch]

            # An early tap grows the chain one size at a time and a late one shrinks it, until the
            # next step would leave it farther from the target.
            for {set step 0} {$step < 24} {incr step} {
                set error [expr {$latency - $target}]
                if {abs($error) <= $tolerance || ($error > 0 && ![llength $chain])} {
                    break
                }
                set last [lindex $chain end]
                set undo ""
                if {$error < 0 && [llength $chain] && [delay_size $last] < [llength $::delay_cells] - 1} {
                    set undo [list resize_delay $last [delay_size $last]]
                    resize_delay $last [expr {[delay_size $last] + 1}]
                } elseif {$resize_only && $error > 0 && [delay_size $last] > 0} {
                    set undo [list resize_delay $last [delay_size $last]]
                    resize_delay $last [expr {[delay_size $last] - 1}]
                } elseif {$resize_only} {
                    break
                } elseif {$error < 0} {
                    set name "clock_delay_[string map {core_clk_ {}} [$branch getName]]_[llength $chain]"
                    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $::delay_cells 0] -load_pins [get_pins [pin_name $entry]] \
                        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
                    set chain [delay_chain $branch]
                    set undo [list remove_delay $entry [lindex $chain end]]
                } elseif {[delay_size $last] > 0} {
                    set undo [list resize_delay $last [delay_size $last]]
                    resize_delay $last [expr {[delay_size $last] - 1}]
                } else {
                    remove_delay $entry $last
                }
                {*}$estimate
                set latency [tap_latency $tap]
                set chain [delay_chain $branch]
                incr changes
                if {abs($latency - $target) > abs($error)} {
                    if {$undo ne ""} {
                        {*}$undo
                        {*}$estimate
                        set latency [tap_latency $tap]
                        set chain [delay_chain $branch]
                    }
                    break
                }
            }
            # The sizes of the branch buffer and of the buffer that drives the leaf tree then trim
            # what the delay cells leave. Their delays do not follow the order of their sizes, so
            # every size is tried and the best kept.
            foreach buffer [concat $branch [local_buffer $tap]] {
                if {abs($latency - $target) <= $tolerance / 2} {
                    break
                }
                set start [lsearch $::branch_cells [cell_name $buffer]]
                set best {}
                for {set size 0} {$size < [llength $::branch_cells]} {incr size} {
                    resize_branch $buffer $size
                    {*}$estimate
                    set trial [tap_latency $tap]
                    if {[driven_slew $buffer] <= [slew_limit $buffer] && (![llength $best] || [abs_error $trial $target] < [lindex $best 0])} {
                        set best [list [abs_error $trial $target] $size $trial]
                    }
                }
                if {![llength $best]} {
                    set best {0 0 0}
                }
                resize_branch $buffer [lindex $best 1]
                {*}$estimate
                set latency [tap_latency $tap]
                if {[lindex $best 1] != $start} {
                    incr changes
                }
            }
            set buffers [lmap buffer [concat $branch [local_buffer $tap]] {[$buffer getMaster] getName}]
            utl::info FLW 986 [format "pass %d, %s: latest insertion %.3f ns, %.3f ns after %d delay cells, %s" $pass \
                [pin_name $tap] $before $latency [llength $chain] [join $buffers " and "]]
        }
        if {!$changes} {
            break
        }
    }
    foreach object [trunk_objects] {
        $object setDoNotTouch 1
    }
    set count [llength [concat {*}[lmap branch $branches {delay_chain $branch}]]]
    utl::info FLW 987 "$count clock delay cells balance the trunk to [format %.3f $target] ns"
}

# balance of the delay bank branches
# Each branch runs from its engine's gated clock through delay cells and the source buffer to the
# buffer at the bank's clock pin. Its target is the mean insertion delay of the engine's registers
# at the slow corner, taken once the trunk is balanced. Delay cells ahead of the source buffer
# come and go one size at a time, and the sizes of both buffers trim the rest, as in the trunk.
proc mean_register_latency {net} {
    set latencies {}
    foreach pin [sinks_below $net] {
        if {[is_register $pin]} {
            set found [clock_latency [get_pins [pin_name $pin]] r slow]
            if {[llength $found]} {
                lappend latencies [lindex $found 1]
            }
        }
    }
    if {![llength $latencies]} {
        utl::error FLW 964 "no register below [$net getName]"
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc bank_latency {buffer} {
    set pins [sinks_below [output_net $buffer]]
    if {[llength $pins] != 1} {
        utl::error FLW 965 "[$buffer getName] drives [llength $pins] clock pins, not one"
    }
    lindex [clock_latency [get_pins [pin_name [lindex $pins 0]]] r slow] 1
}

proc insert_bank_delay {source} {
    set entry [$source findITerm A]
    lassign [$source getLocation] x y
    set name "clock_delay_[string map {bank_clock_source_ bank_} [$source getName]]_[llength [delay_chain $source]]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $::delay_cells 0] -load_pins [get_pins [pin_name $entry]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
}

# On the routed layout the parasitics of a net hold only while its pins stay, so there the balance
# only resizes the delay cells and buffers that a branch has ($resize_only).
proc balance_banks {estimate {resize_only 0}} {
    set tolerance 0.03
    set buffers [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match bank_clock_pin_* [$inst getName]] ? $inst : [continue]}
    }]]
    if {![llength $buffers]} {
        utl::error FLW 966 "no delay bank branch to balance"
    }
    foreach object [trunk_objects] {
        $object setDoNotTouch 0
        if {[string match *odb__dbInst $object] && [$object getPlacementStatus] eq "FIRM"} {
            $object setPlacementStatus PLACED
        }
    }
    {*}$estimate

    # targets
    set targets [dict create]
    set plan {}
    foreach buffer $buffers {
        set root NULL
        set source [driver_inst [[$buffer findITerm A] getNet]]
        set chain [delay_chain $source]
        set gated [[[expr {[llength $chain] ? [lindex $chain 0] : $source}] findITerm A] getNet]
        foreach pin [$gated getITerms] {
            if {[$pin isInputSignal] && [string match core_clk_gate_driver_* [[$pin getInst] getName]]} {
                set root [output_net [$pin getInst]]
            }
        }
        if {$root eq "NULL"} {
            utl::error FLW 969 "no engine clock gate ahead of [$source getName]"
        }
        if {![dict exists $targets [$root getName]]} {
            dict set targets [$root getName] [mean_register_latency $root]
            utl::info FLW 967 [format "registers below %s: mean insertion %.3f ns" [$root getName] [dict get $targets [$root getName]]]
        }
        lappend plan [list $buffer $source [dict get $targets [$root getName]]]
    }

    foreach item $plan {
        lassign $item buffer source target
        set latency [bank_latency $buffer]
        set before $latency
        set entry [$source findITerm A]
        set chain [delay_chain $source]
        for {set step 0} {$step < 24} {incr step} {
            set error [expr {$latency - $target}]
            if {abs($error) <= $tolerance || ($error > 0 && ![llength $chain])} {
                break
            }
            set last [lindex $chain end]
            set undo ""
            if {$error < 0 && [llength $chain] && [delay_size $last] < [llength $::delay_cells] - 1} {
                set undo [list resize_delay $last [delay_size $last]]
                resize_delay $last [expr {[delay_size $last] + 1}]
            } elseif {$error > 0 && [delay_size $last] > 0} {
                set undo [list resize_delay $last [delay_size $last]]
                resize_delay $last [expr {[delay_size $last] - 1}]
            } elseif {$resize_only} {
                break
            } elseif {$error < 0} {
                insert_bank_delay $source
                set chain [delay_chain $source]
                set undo [list remove_delay $entry [lindex $chain end]]
            } else {
                remove_delay $entry $last
                set undo [list insert_bank_delay $source]
            }
            {*}$estimate
            set latency [bank_latency $buffer]
            set chain [delay_chain $source]
            if {abs($latency - $target) > abs($error)} {
                if {$undo ne ""} {
                    {*}$undo
                    {*}$estimate
                    set latency [bank_latency $buffer]
                    set chain [delay_chain $source]
                }
                break
            }
        }
        foreach cell [list $source $buffer] {
            if {abs($latency - $target) <= $tolerance / 2} {
                break
            }
            set start [lsearch $::branch_cells [cell_name $cell]]
            set best {}
            for {set size 0} {$size < [llength $::branch_cells]} {incr size} {
                resize_branch $cell $size
                {*}$estimate
                set trial [bank_latency $buffer]
                if {[driven_slew $cell] <= [slew_limit $cell] && (![llength $best] || [abs_error $trial $target] < [lindex $best 0])} {
                    set best [list [abs_error $trial $target] $size $trial]
                }
            }
            if {![llength $best]} {
                set best {0 0 0}
            }
            resize_branch $cell [lindex $best 1]
            {*}$estimate
            set latency [bank_latency $buffer]
        }
        utl::info FLW 968 [format "%s: insertion %.3f ns, %.3f ns after %d delay cells, %s and %s, target %.3f ns" \
            [pin_name [lindex [sinks_below [output_net $buffer]] 0]] $before $latency [llength [delay_chain $source]] \
            [cell_name $source] [cell_name $buffer] $target]
    }
    foreach object [trunk_objects] {
        $object setDoNotTouch 1
    }
}
