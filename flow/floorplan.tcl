set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# macro columns
# Engine k's banks form column k from the west, and the tap banks stand at the east end. The end
# macros sit 20 um in from the core edges, and the rest of the width is split evenly between the gaps.
set end_space 20.0
set engines {0 1 2 3}
set even_banks [lmap k $engines { find_macro "g_engine\\\[$k\\\].u_engine.u_bank_even.u_macro" }]
set odd_banks [lmap k $engines { find_macro "g_engine\\\[$k\\\].u_engine.u_bank_odd.u_macro" }]
set tap_a [find_macro "u_tap_store.u_bank_a.u_macro"]
set tap_b [find_macro "u_tap_store.u_bank_b.u_macro"]

set bank_width [width_of [lindex $even_banks 0]]
set tap_width [width_of $tap_a]
set gap [expr {($core_ux - $core_lx - 2 * $end_space - 4 * $bank_width - $tap_width) / 4}]
if {$gap < 60.0} {
    utl::error FLW 902 "gaps between macros of [format %.1f $gap] um, under the 60 um that routes"
}
set column_x {}
foreach k $engines {
    set offset [expr {$end_space + $k * ($bank_width + $gap)}]
    lappend column_x [expr {$core_lx + round($offset / $site_width) * $site_width}]
}
set tap_x [expr {$core_lx + floor(($core_ux - $end_space - $tap_width - $core_lx) / $site_width) * $site_width}]

# macro rows
# The south and north bands keep 120 um for the lane receivers, write staging and port registers.
# Each macro's top edge is put 1.0 um above a multiple of 6.9 um, a spacing that routed cleanly
# over these SRAMs on this kit.
set band 120.0

proc top_on_grid {top} {
    expr {round(($top - 1.0) / 6.9) * 6.9 + 1.0}
}

proc place_at {inst x top orient} {
    set bottom [expr {$top - [height_of $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

foreach even $even_banks odd $odd_banks x $column_x {
    place_at $even $x [top_on_grid [expr {$core_ly + $band + [height_of $even]}]] R0
    place_at $odd $x [top_on_grid [expr {$core_uy - $band}]] MX
}
place_at $tap_a $tap_x [top_on_grid [expr {$core_ly + $band + [height_of $tap_a]}]] R0
place_at $tap_b $tap_x [top_on_grid [expr {$core_uy - $band}]] MX

# end strips
# The end macros carry pins on their outer edges, so the strip between them and the core edge is
# kept free of cells for the wires to those pins. The strips cover whole rows and two rows more at
# each end, since their taps are removed and the short rows beside a macro's corner get no tap of
# their own. Antenna repair once left a cell in the first such row, and with one row more it left
# a diode 23.9 um from a tap in the second (run spares-1).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [list [lindex $even_banks 0] [lindex $odd_banks 0] $tap_a $tap_b] {
    set box [$inst getBBox]
    set bottom [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height - 2) * $row_height}]
    set top [expr {[$core yMin] + (([$box yMax] - [$core yMin] + $row_height - 1) / $row_height + 2) * $row_height}]
    if {$inst eq $tap_a || $inst eq $tap_b} {
        odb::dbBlockage_create $block [$box xMax] $bottom [$core xMax] $top
    } else {
        odb::dbBlockage_create $block [$core xMin] $bottom [$box xMin] $top
    }
}

# channels
# The placer fills the channels between macros, and global routing then overflows at their mouths.
# Soft blockages keep the placer out, while repair can still put buffers there.
foreach row [list [concat $even_banks $tap_a] [concat $odd_banks $tap_b]] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set channel [odb::dbBlockage_create $block [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
        $channel setSoft
    }
}

# pins
# Pins are fixed at a pitch of 20 sites. Horizontal edges take them on met2 and vertical edges on met3.
set pitch [expr {20 * $site_width}]

proc place_row {names edge center pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            south { set layer met2; set location [list $position 0] }
            north { set layer met2; set location [list $position [expr {[$die yMax] / double($dbu)}]] }
            west { set layer met3; set location [list 0 $position] }
            east { set layer met3; set location [list [expr {[$die xMax] / double($dbu)}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bits {name high {low 0}} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# lanes
# Each lane's group is centered under its engine's column, with its clock in the middle.
foreach k $engines x $column_x {
    set names [concat [bits rx_data$k 7 4] rx_frame$k rx_clk$k]
    if {$k in {0 3}} {
        lappend names rx_servo$k
    }
    lappend names {*}[bits rx_data$k 3 0]
    place_row $names south [expr {$x + $bank_width / 2}] $pitch
}

# buffer manager bus
# Both ends take the middle third of their edge, bit for bit at the same height, so the bus runs
# straight across. Its 145 pins get the widest pitch that fits.
set bus_bits [concat [bits data 127] [bits be 15] valid]
set bus_pitch [expr {floor($die_uy / 3 / [llength $bus_bits] / $site_width) * $site_width}]
set bus_center [expr {$die_uy / 2}]
place_row [lmap bit [lreverse $bus_bits] { string cat bm_in_ $bit }] west $bus_center $bus_pitch
place_row [lmap bit [lreverse $bus_bits] { string cat bm_out_ $bit }] east $bus_center $bus_pitch

# north edge
# core_clk takes the middle of the edge, between the other clocks and the resets. The register port
# lies west of them, and the detector, track following and test groups east.
set clocks {buf_rst_n buf_clk rx_rst_n0 rx_rst_n1 core_clk rx_rst_n2 rx_rst_n3 core_rst_n}
set register_port [concat reg_req reg_write [bits reg_addr 11] [bits reg_wdata 31] reg_ack [bits reg_rdata 31]]
set detector [concat [bits det_valid 3] [bits det_lost 3] [bits det_group 2] [bits det_data 31]]
set track [concat trk_valid [bits trk_position 15] [bits trk_skew 15]]
set test [concat test_mode scan_en [bits scan_in 15] [bits scan_out 15]]
set group_gap 40.0

set middle [expr {$die_ux / 2}]
place_row $clocks north $middle $pitch
set east [expr {$middle + ([llength $clocks] - 1) * $pitch / 2.0 + $group_gap}]
foreach group [list $detector $track $test] {
    set span [expr {([llength $group] - 1) * $pitch}]
    place_row $group north [expr {$east + $span / 2}] $pitch
    set east [expr {$east + $span + $group_gap}]
}
set span [expr {([llength $register_port] - 1) * $pitch}]
set west [expr {$middle - ([llength $clocks] - 1) * $pitch / 2.0 - $group_gap - $span}]
place_row $register_port north [expr {$west + $span / 2}] $pitch
if {$west < 10.0 || $east > $die_ux - 10.0} {
    utl::error FLW 903 "the north pins do not fit on the edge"
}
