set block [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# The nets of a tree below a root net that clock registers, each with the net above it and the
# place of its driver. Inverters of the tree flip the edge, so only nets of the root's polarity
# are taken.
proc leaves_below {net {inverted 0}} {
    set leaves {}
    set clocks_registers 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|clkbuf|clkinv|clkdlybuf)} $master] && [llength $outputs] == 1} {
            set flip [regexp {inv} $master]
            foreach leaf [leaves_below [[lindex $outputs 0] getNet] [expr {$inverted ^ $flip}]] {
                if {[lindex $leaf 1] eq "NULL"} {
                    lset leaf 1 $net
                }
                lappend leaves $leaf
            }
        } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
            set clocks_registers 1
        }
    }
    set driver [driver_of $net]
    if {$clocks_registers && !$inverted && $driver ne "NULL"} {
        lappend leaves [list $net NULL {*}[[$driver getInst] getLocation]]
    }
    return $leaves
}

# SRAM clock pins
# Each pin taken off before the tree goes to the nearest leaf of the tree that drove it, so that a
# bank and the registers around it share one insertion delay.
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_buffers 0
foreach entry $::sram_clock_pins {
    lassign $entry pin root_name
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        utl::error FLW 981 "the clock net $root_name of $name is gone"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [leaves_below $root] {
        lassign $leaf net parent leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 982 "no leaf of $root_name for $name"
    }
    lassign $best net distance

    # A far pin gets a clock buffer of its own beside the leaf's driver, so that the long wire to
    # it does not slow the edges of the registers on that leaf.
    if {$distance > 100 * $dbu} {
        set driver [[driver_of $net] getInst]
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
        set index [incr ::sram_clock_buffers]
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
        set branch [odb::dbNet_create $block "sram_clock_$index"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set net $branch
    }
    $pin connect $net
    utl::info FLW 983 "$name on [$net getName], [format %.0f [expr {$distance / double($dbu)}]] um from its leaf's driver"
}
global_connect

# trunk balance
# The balance is judged on estimates from the kit's extraction rules for the slow corner, the rules
# of the sign-off's extraction. The flow's own estimate takes the long trunk wires at a third of
# their resistance and leaves the far taps late.
source [file join [file dirname [info script]] clock_balance.tcl]
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
balance_trunk {estimate_parasitics -placement}
source $::env(PLATFORM_DIR)/setRC.tcl

# port budgets
# The port delays count from the registers' mean clock arrival, which exists only now, so both
# modes are read again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

# lane input cells
# The shift mode times the lane inputs from 0 ns after the lane clock's mean arrival. Hold repair
# would pad some pins of a lane and not others, which widens the lane's capture skew, so every lane
# input buffer becomes the same delay cell instead, which gives the shift paths their hold margin
# on its own.
foreach port [get_ports {rx_frame* rx_data* rx_servo*}] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
    if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__*buf* [[[lindex $loads 0] getMaster] getName]]} {
        utl::error FLW 989 "[get_full_name $port] drives no single input buffer"
    }
    replace_cell [get_cells [[lindex $loads 0] getName]] [get_lib_cells */sky130_fd_sc_hd__dlygate4sd3_1]
}

# The tree leaves only a few setup misses. Sizing all cells together for them sized up 3,013 cells
# for two endpoints (run place-3), so this repair changes a few cells at a time.
estimate_parasitics -placement
repair_timing_helper -few_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] figures.tcl]
write_figures cts
