# core_clk enters at the middle of the north edge. Its trunk is built here from placed clock
# buffers: a root buffer below the pin, and in the middle band one branch buffer for each tap,
# which drives its own wire out to that tap. The taps are the four engine clock gates at their
# columns' branches, the two tap bank clock gates, and one buffer for each group of ungated sinks. The tree builder then makes
# only the leaf trees below the taps, and clock_balance.tcl evens out the taps afterwards.
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    utl::error FLW 971 "no macro matches $pattern"
}

# Puts a cell's lower left corner on the site and row nearest to x and y (database units), moved
# along the row to the nearest spot clear of fixed cells such as taps, and fixes it there, so that
# legalization moves the other cells around it instead.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set row [expr {round(($y - [$core yMin]) / double($row_height))}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
    set width [[$inst getMaster] getWidth]
    if {![info exists ::fixed_spans]} {
        set ::fixed_spans [dict create]
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] in {FIRM LOCKED COVER} || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
                set box [$other getBBox]
                for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $row_height} {
                    dict lappend ::fixed_spans $bottom [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set spans [expr {[dict exists $::fixed_spans $y] ? [dict get $::fixed_spans $y] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set clear 1
        foreach span $spans {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            break
        }
    }
    if {!$clear} {
        utl::error FLW 979 "no room for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    dict lappend ::fixed_spans $y [list $candidate [expr {$candidate + $width}]]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $candidate $y
    $inst setPlacementStatus FIRM
}

proc micron {value} {
    format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# landmarks
# The middle band lies between the even and odd banks, the south band below the even banks and the
# north band above the odd ones. Columns 0 to 3 are centered on the engines' banks and column 4 on
# the tap banks.
set even [[macro_named "g_engine\\\[0\\\].u_engine.u_bank_even.u_macro"] getBBox]
set odd [[macro_named "g_engine\\\[0\\\].u_engine.u_bank_odd.u_macro"] getBBox]
set band_y [dict create \
    south [expr {([$core yMin] + [$even yMin]) / 2}] \
    middle [expr {([$even yMax] + [$odd yMin]) / 2}] \
    north [expr {([$odd yMax] + [$core yMax]) / 2}]]
set columns {}
foreach pattern {g_engine\\\[0\\\].u_engine.u_bank_even.u_macro g_engine\\\[1\\\].u_engine.u_bank_even.u_macro
        g_engine\\\[2\\\].u_engine.u_bank_even.u_macro g_engine\\\[3\\\].u_engine.u_bank_even.u_macro
        u_tap_store.u_bank_a.u_macro} {
    set box [[macro_named $pattern] getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc new_buffer {master name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [output_of $inst] connect $net
    return $inst
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
}

# engine clock gates
set middle_y [dict get $band_y middle]
set gated_nets {}
set gates {}
foreach k {0 1 2 3} {
    set gate [$block findInst "g_engine\\\[$k\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} {
        utl::error FLW 972 "no clock gate g_engine\[$k\].u_gate.u_cell"
    }
    place_fixed $gate [expr {[lindex $columns $k] - [[$gate getMaster] getWidth] / 2}] $middle_y
    lappend gates $gate
    set gated [[$gate findITerm GCLK] getNet]

    # A clock buffer beside the gate takes its load, so that the gate's weak output sees one pin.
    set driver [new_buffer sky130_fd_sc_hd__clkbuf_16 core_clk_gate_driver_$k]
    foreach pin [$gated getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect [[$driver findITerm X] getNet]
        }
    }
    [$driver findITerm A] connect $gated
    lassign [$gate getLocation] gate_x gate_y
    place_fixed $driver [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $driver setDoNotTouch 1
    set gated [[$driver findITerm X] getNet]
    lappend gated_nets $gated
    utl::info FLW 973 "clock gate of engine $k at [micron [lindex [$gate getLocation] 0]] [micron [lindex [$gate getLocation] 1]] um"
}

# tap bank clock gates
# Each port of a tap bank has a gate of its own, which stands beside the port's clock pin, drives it
# alone and takes a branch of the trunk like an engine's gate, so that the balance evens it out
# with the rest. Port 0's pin lies on the bank's west edge and port 1's on its edge that faces the
# middle band.
foreach bank {a b} {
    set macro [macro_named "u_tap_store.u_bank_$bank.u_macro"]
    foreach port {0 1} {
        set gate [$block findInst "u_tap_store.u_gate_$bank$port.u_cell"]
        if {$gate eq "NULL"} {
            utl::error FLW 954 "no clock gate u_tap_store.u_gate_$bank$port.u_cell"
        }
        set width [[$gate getMaster] getWidth]
        set box [[$macro findITerm clk$port] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$port == 0} {
            place_fixed $gate [expr {[[$macro getBBox] xMin] - 10 * $dbu - $width}] $pin_y
        } elseif {$pin_y > [[$macro getBBox] yMin] + [[$macro getBBox] dy] / 2} {
            place_fixed $gate [expr {$pin_x - $width / 2}] [expr {[[$macro getBBox] yMax] + 10 * $dbu}]
        } else {
            place_fixed $gate [expr {$pin_x - $width / 2}] [expr {[[$macro getBBox] yMin] - 10 * $dbu - $row_height}]
        }
        lappend gates $gate
        utl::info FLW 955 "clock gate of tap bank $bank port $port at [micron [lindex [$gate getLocation] 0]] [micron [lindex [$gate getLocation] 1]] um"
    }
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced apart from the registers
# that talk to them. A clock pin with registers of its own clock within 150 um is taken off before
# the tree is built and hung on the register tree afterwards (clock_repair.tcl), on the nearest
# leaf. Every pin of an engine's delay banks is taken off too, since registers near a bank can sit
# on leaves whose drivers lie far from it, and clock_repair.tcl gives a pin without a near leaf a
# branch of its own from the engine's clock gate. A tap bank's pin stays on its own gate.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc registers_near {net x y reach {depth 0}} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
            lassign [$inst getLocation] inst_x inst_y
            if {abs($inst_x - $x) + abs($inst_y - $y) <= $reach} {
                return 1
            }
        } elseif {$depth < 20 && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|clkbuf|clkinv)} $master]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [registers_near [$term getNet] $x $y $reach [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            utl::error FLW 974 "[$inst getName]/$name is not connected"
        }
        set box [$pin getBBox]
        set near [registers_near $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {150 * $dbu}]]
        set driver [driver_of $net]
        set gated [expr {$driver ne "NULL" && [string match core_clk_gate_driver_* [[$driver getInst] getName]]}]
        if {!$near && !$gated} {
            utl::info FLW 976 "[$inst getName]/$name stays on [$net getName] for the tree"
            continue
        }
        lappend ::sram_clock_pins [list $pin [$net getName] [expr {$near ? "leaf" : "branch"}]]
        $pin disconnect
    }
}
utl::info FLW 975 "[llength $::sram_clock_pins] SRAM clock pins taken off their nets for the tree"

# ungated sinks
# Each sink left on core_clk joins the nearest of fifteen points, one in each band of each column.
# A group's tap buffer stands at the center of its sinks.
# A spare flop joins the group of the nearest register instead, so that it shares their leaf tree.
# A group of spare flops alone is a lone leaf at the die's edge, which the balance pads with
# delay cells and which can then end later than every register (run clock-3).
set clock_net [$block findNet core_clk]
set groups [dict create]
set spares {}
set placed {}
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal] || [$pin getInst] in $gates} {
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match spare_* [[$pin getInst] getName]]} {
        lappend spares [list $pin $x $y]
        continue
    }
    set best ""
    foreach column {0 1 2 3 4} {
        dict for {band point_y} $band_y {
            set distance [expr {abs([lindex $columns $column] - $x) + abs($point_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list "${band}_$column" $distance]
            }
        }
    }
    dict lappend groups [lindex $best 0] [list $pin $x $y]
    lappend placed [list [lindex $best 0] $x $y]
}
foreach spare $spares {
    lassign $spare pin x y
    set best ""
    foreach sink $placed {
        lassign $sink name sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    dict lappend groups [lindex $best 0] [list $pin $x $y]
}

set taps {}
set tap_nets {}
dict for {name members} $groups {
    set tap [new_buffer sky130_fd_sc_hd__clkbuf_8 core_clk_tap_$name]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member pin x y
        $pin disconnect
        $pin connect [[$tap findITerm X] getNet]
        incr sum_x $x
        incr sum_y $y
    }
    place_fixed $tap [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    lappend taps [$tap findITerm A]
    lappend tap_nets [[$tap findITerm X] getNet]
    utl::info FLW 977 "tap $name at [micron [lindex [$tap getLocation] 0]] [micron [lindex [$tap getLocation] 1]] um, [llength $members] sinks"
}
foreach gate $gates {
    lappend taps [$gate findITerm CLK]
}

# trunk
# The root buffer stands inside the north band below the pin. The branch buffers stand in the
# middle band at the channel between engine columns 1 and 2, which halves the longest wire to a
# gate against the channel nearest the pin. The wire from the root runs down that channel clear of
# the banks.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [new_buffer sky130_fd_sc_hd__clkbuf_16 core_clk_root]
place_fixed $root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[dict get $band_y north] + 20 * $row_height}]
foreach pin [$clock_net getITerms] {
    $pin disconnect
}
[$root findITerm A] connect $clock_net

set west_bank [[macro_named "g_engine\\\[1\\\].u_engine.u_bank_even.u_macro"] getBBox]
set east_bank [[macro_named "g_engine\\\[2\\\].u_engine.u_bank_even.u_macro"] getBBox]
set center_x [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]

# branch buffers, stacked in rows
set trunk_nets [list [[output_of $root] getNet]]
set index 0
foreach tap $taps {
    set branch [new_buffer sky130_fd_sc_hd__clkbuf_16 core_clk_branch_$index]
    set offset [expr {($index / 2 + 1) * $row_height * ($index % 2 ? 1 : -1)}]
    place_fixed $branch [expr {$center_x - [[$branch getMaster] getWidth] / 2}] [expr {$middle_y + $offset}]
    [$branch findITerm A] connect [[output_of $root] getNet]
    $tap connect [[output_of $branch] getNet]
    lappend trunk_nets [[output_of $branch] getNet]
    incr index
}

# The trunk nets are routed on met3 and met4 at the default width. A rule of twice the width and
# spacing made them slower by the slow-corner extraction, not faster (run clock-tree-1).
set_net_routing -layers met3-met4 [get_nets [lmap net $trunk_nets {$net getName}]]

# leaf trees
# The tree builder works only on the nets listed: the taps, the gated nets and the other clocks.
set leaf_nets [concat [lmap net [concat $tap_nets $gated_nets] {$net getName}] buf_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3]
# Leaf clusters are held to 16 sinks, and wires of the tree may run up to 500 um between its cells.
# Left to its own choice, the tree builder gave an engine's leaves 15 to 32 sinks, and it put an
# inverter pair on the 300 um from the gate's buffer to the middle of the engine's registers in
# some placements and not in others, so that the engine's tree ended 0.9 to 1.2 ns after the
# buffer and the slowest of the four set the whole trunk (run clock-3).
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 -distance_between_buffers 500]
utl::info FLW 978 "trunk of [llength $trunk_nets] nets, leaf trees on [llength $leaf_nets] nets"
