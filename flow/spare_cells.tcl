# Spare cells are placed in the floorplan, fixed, so that a later metal-only change finds a gate of
# each common kind within about 150 um of any logic cell. The plan and its derivation are in the
# specification's Floorplan section.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster contents
# Two rows, each filled from the west. The tie cell keeps one free site on each side, as the
# placement padding of padding.tcl asks (npc.2).
set cluster_rows {
    {sdfrtp_1 mux2_1 xor2_1 inv_2 tie buf_2}
    {sdfxtp_1 a21oi_2 o21ai_2 nand2_2 nor2_2 inv_4 buf_4}
}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

# cluster centres
# The middle band takes four rows of 14 clusters, two in each engine half, the outer bands one row
# of 12, and each channel between macros two, at a quarter and three quarters of its height.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set south_macro_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set south_macro_top [tcl::mathfunc::min {*}[lmap box $macros { expr {[$box yMin] < [$core yMax] / 2 ? [$box yMax] : [$core yMax]} }]]
set north_macro_bottom [tcl::mathfunc::max {*}[lmap box $macros { expr {[$box yMin] > [$core yMax] / 2 ? [$box yMin] : 0} }]]
set north_macro_top [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]

proc spread {low high count} {
    set step [expr {double($high - $low) / $count}]
    lmap k [lsearch -all [lrepeat $count x] x] { expr {int($low + ($k + 0.5) * $step)} }
}

set centres {}
set middle_rows [spread $south_macro_top $north_macro_bottom 4]
foreach y $middle_rows {
    foreach x [spread [$core xMin] [$core xMax] 14] {
        lappend centres [list $x $y middle]
    }
}
foreach y [list [expr {([$core yMin] + $south_macro_bottom) / 2}] [expr {($north_macro_top + [$core yMax]) / 2}]] band {south north} {
    foreach x [spread [$core xMin] [$core xMax] 12] {
        lappend centres [list $x $y $band]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        foreach y [spread [$box yMin] [$box yMax] 2] {
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] $y channel]
        }
    }
}

# flop clocks
# A cluster's flops join the clock of the registers that the plan puts around it. Columns 0 to 3
# hold the engines and the lanes, and column 4 the tap banks. In the middle band a column's engine
# has its gated clock, and in the south band its lane has rx_clk, since nearly all of a lane's
# registers (376 to 420 of 400 to 444) are on it. The register port's handshake under reg_ack has
# buf_clk. The tap column, the rest of the north band and the channels between macros hold the
# servo, the tap copy, the output registers and the bank write staging, on core_clk.
set south_macros [lsort -integer -index 0 [lmap box $macros { expr {[$box yMin] < [$core yMax] / 2 ? [list [$box xMin] [$box xMax]] : [continue]} }]]
set column_edges [lmap west [lrange $south_macros 0 end-1] east [lrange $south_macros 1 end] { expr {([lindex $west 1] + [lindex $east 0]) / 2} }]
set ack_box [[lindex [[$block findBTerm reg_ack] getBPins] 0] getBBox]
set ack_x [expr {([$ack_box xMin] + [$ack_box xMax]) / 2}]

proc column_of {x} {
    set column 0
    foreach edge $::column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return $column
}

proc clock_of {x band} {
    set block [ord::get_db_block]
    set column [column_of $x]
    if {$band eq "middle" && $column < 4} {
        return [[[$block findInst "g_engine\\\[$column\\\].u_gate.u_cell"] findITerm GCLK] getNet]
    }
    if {$band eq "south" && $column < 4} {
        return [$block findNet rx_clk$column]
    }
    if {$band eq "north" && abs($x - $::ack_x) <= 150 * [$block getDbUnitsPerMicron]} {
        return [$block findNet buf_clk]
    }
    return [$block findNet core_clk]
}

# occupied sites
# Taps, macros and hard blockages are kept clear, row by row.
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}

proc take {box} {
    global taken rows row_height
    dict for {y segments} $rows {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach box $macros {
    take $box
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        take [$blockage getBBox]
    }
}

# first free x at or after x in row y for a cell of the given width
proc free_x {y x width} {
    global taken rows site_width
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {$x >= [$box xMax] || $x + $width <= [$box xMin]} {
            continue
        }
        set x [expr {max($x, [$box xMin])}]
        set moved 1
        while {$moved} {
            set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set moved 0
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    lassign $span low high
                    if {$x < $high && $x + $width > $low} {
                        set x $high
                        set moved 1
                    }
                }
            }
        }
        return [expr {$x + $width <= [$box xMax] ? $x : -1}]
    }
    return -1
}

# one cluster's places, or nothing if rows y and y + 1 can't hold it from near x
proc fit_cluster {x y} {
    global cluster_rows row_height site_width tie_master
    set places {}
    foreach kinds $cluster_rows row_y [list $y [expr {$y + $row_height}]] {
        set cursor [expr {$x - 12000}]
        foreach kind $kinds {
            set margin [expr {$kind eq "tie" ? $site_width : 0}]
            set master [expr {$kind eq "tie" ? $tie_master : [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]}]
            set at [free_x $row_y $cursor [expr {[$master getWidth] + 2 * $margin}]]
            if {$at < 0 || $at - $x > 40000} {
                return {}
            }
            lappend places [list $kind $master [expr {$at + $margin}] $row_y]
            set cursor [expr {$at + [$master getWidth] + 2 * $margin}]
        }
    }
    return $places
}

# placement and ties
# Every input is tied low but the flops' resets, which are tied high, and their clocks. Outputs are
# left open. Gates and ties are dont_touch, so that repair and buffer removal leave them. The flops
# are not, since a dont_touch flop stops the tree builder; with their data inputs tied they start
# and end no path, so no repair reaches them.
set row_ys [lsort -integer [dict keys $rows]]
set count 0
set area 0
set index 0
foreach centre $centres {
    lassign $centre x y band
    set clock [clock_of $x $band]
    set candidates [lsort -integer -index 1 [lmap row_y $row_ys { list $row_y [expr {abs($row_y + $row_height - $y)}] }]]
    set places {}
    foreach candidate $candidates {
        set row_y [lindex $candidate 0]
        if {![dict exists $rows [expr {$row_y + $row_height}]]} {
            continue
        }
        set places [fit_cluster $x $row_y]
        if {[llength $places]} {
            break
        }
    }
    if {![llength $places]} {
        utl::error FLW 971 "no room for a spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }

    set prefix [format spare_%02d $index]
    incr index
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    foreach place $places {
        lassign $place kind master at row_y
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        set orient [[lindex [dict get $rows $row_y] 0] getOrient]
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $at [expr {$at + [$master getWidth]}]]
        if {$kind eq "tie"} {
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
        } else {
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm $pin] connect [expr {$pin eq "CLK" ? $clock : $pin in {RESET_B SET_B} ? $high : $low}]
                }
            }
        }
        if {![string match sdf* $kind]} {
            $inst setDoNotTouch 1
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# plan
source [file join [file dirname [info script]] spare_plan.tcl]
write_spare_plan
utl::info FLW 972 "$count spare cells in $index clusters, [format %.0f [expr {$area / double($dbu) / $dbu}]] um2"
