# Chains are stitched by location after a first global placement: four lane chains (0 to 3), one of
# buf_clk (4) and eleven of core_clk (5 to 15). No chain crosses a clock domain, each lane chain
# starts with its falling-edge capture flops, and a synchronizer's first stage is always followed
# by its second, so no chain ends on it.
set block [ord::get_db_block]

# first global placement
# The pins are fixed in the floorplan, so the flow skips its own placement without them and the
# cells have only the macro placer's rough places.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Spare flops are tied off and stay out of the chains.
proc is_flop {inst} {
    expr {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc clock_pin {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
    }
    return $pin
}

# The clock port that reaches a flop, through clock gates, buffers and inverters, and whether
# the flop takes its falling edge.
proc clock_source {flop} {
    set falling [expr {[$flop findITerm CLK_N] ne "NULL"}]
    set net [[clock_pin $flop] getNet]
    while {1} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $falling]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            utl::error FLW 921 "no clock source found for [$flop getName]"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *inv* $master]} {
            set falling [expr {!$falling}]
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        set net [$input getNet]
    }
}

# clock domains
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        dict set domain_of $inst [clock_source $inst]
    }
}

# synchronizers
# A first stage takes its data from a constant (a reset synchronizer) or from a flop of another
# domain, and feeds exactly one flop of its own domain and edge. The pair stays together.
proc loads_of {net} {
    lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

set second_of {}
foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    set output [[$flop findITerm Q] getNet]
    if {$data eq "NULL" || $output eq "NULL"} {
        continue
    }
    set loads [loads_of $output]
    if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} {
        continue
    }
    set next [[lindex $loads 0] getInst]
    if {![is_flop $next] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        continue
    }
    set source [driver_of $data]
    set foreign 0
    if {$source ne "NULL" && [dict get $domain_of $next] eq [dict get $domain_of $flop]} {
        set cell [$source getInst]
        if {[string match *conb* [[$cell getMaster] getName]]} {
            set foreign 1
        } elseif {[is_flop $cell] && [lindex [dict get $domain_of $cell] 0] ne [lindex [dict get $domain_of $flop] 0]} {
            set foreign 1
        }
    }
    if {$foreign} {
        dict set second_of $flop $next
    }
}

# Each unit is one flop, or a first stage with its second; units are ordered in rows of 50 um,
# west to east and back again.
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / (50 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set seconds [dict values $second_of]
set units {}
foreach flop $flops {
    if {$flop in $seconds} {
        continue
    }
    lassign [dict get $domain_of $flop] clock falling
    set unit [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend unit [dict get $second_of $flop]
    }
    dict lappend units [list $clock $falling] $unit
}

proc units_of {units clock falling} {
    if {[dict exists $units [list $clock $falling]]} {
        return [dict get $units [list $clock $falling]]
    }
    return {}
}

# chains
set chains {}
foreach lane {0 1 2 3} {
    set head [serpentine [units_of $units rx_clk$lane 1]]
    set tail [serpentine [units_of $units rx_clk$lane 0]]
    lappend chains [concat {*}$head {*}$tail]
}
lappend chains [concat {*}[serpentine [units_of $units buf_clk 0]]]
set core [serpentine [units_of $units core_clk 0]]
set core_flops [llength [concat {*}$core]]
set count 0
set core_chains {}
foreach unit $core {
    dict lappend core_chains [expr {min(10, $count * 11 / $core_flops)}] {*}$unit
    incr count [llength $unit]
}
lappend chains {*}[dict values $core_chains]

set stitched [llength [concat {*}$chains]]
if {$stitched != [llength $flops]} {
    utl::error FLW 922 "[expr {[llength $flops] - $stitched}] flops fall in no chain, by clock and edge: [dict keys $units]"
}

# connections
# Each flop's scan data comes from the one before it, the first from scan_in. The last drives
# scan_out through a buffer, in place of the constant that the netlist gave the port.
proc output_net {flop} {
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_q"]
        $pin connect $net
    }
    return $net
}

proc remove_if_unread {cell} {
    foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
            if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach pin [$cell getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $cell
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            remove_if_unread [$driver getInst]
        }
    }
}

set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $members {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop]
    }

    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set constant [driver_of $scan_out]
    if {$constant ne "NULL"} {
        $constant disconnect
        remove_if_unread [$constant getInst]
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $scan_out
    lassign [[lindex $members end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    set clock [lindex [dict get $domain_of [lindex $members 0]] 0]
    puts $report "chain $chain $clock [llength $members] [[lindex $members 0] getName]"
    incr chain
}
close $report
utl::info FLW 923 "stitched [llength $flops] flops into $chain chains"
