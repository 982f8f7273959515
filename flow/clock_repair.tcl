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
# bank and the registers around it share one insertion delay, where that leaf's driver lies within
# 100 um. A delay bank's pin farther out gets a branch of its own below.
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_buffers 0
set branches {}
foreach entry $::sram_clock_pins {
    lassign $entry pin root_name kind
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
    if {$kind eq "branch" || ($distance > 100 * $dbu && [string match core_clk_gate_driver_* [[[driver_of $root] getInst] getName]])} {
        lappend branches [list $pin $root]
        continue
    }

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

# delay bank branches
# A delay bank's far pin lies 0.35 to 0.95 mm from its nearest leaf's driver. It gets
# a branch of its own from the engine's gated clock: a source buffer beside the clock gate drives
# the long wire on met3 and met4 to a buffer beside the pin, which drives the pin alone. Delay
# cells ahead of the source buffer and the sizes of both buffers then bring the pin to the mean
# arrival of the engine's registers (balance_banks in clock_balance.tcl).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set sources [dict create]
foreach entry $branches {
    lassign $entry pin root
    set macro [[$pin getInst] getBBox]
    set gate_driver [[driver_of $root] getInst]
    set gated [[$gate_driver findITerm A] getNet]

    set source [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] "bank_clock_source_$index"]
    set wire [odb::dbNet_create $block "bank_clock_$index"]
    $wire setSigType CLOCK
    [$source findITerm A] connect $gated
    [$source findITerm X] connect $wire
    lassign [$gate_driver getLocation] gate_x gate_y
    set count [expr {[dict exists $sources $gated] ? [dict get $sources $gated] : 0}]
    dict set sources $gated [expr {$count + 1}]
    set offset [expr {($count / 2 + 1) * $row_height * ($count % 2 ? 1 : -1)}]
    place_fixed $source [expr {$gate_x - [[$source getMaster] getWidth]}] [expr {$gate_y + $offset}]

    # The pin buffer stands 10 um off the macro edge that carries the pin.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] "bank_clock_pin_$index"]
    set tail [odb::dbNet_create $block "bank_clock_${index}_pin"]
    $tail setSigType CLOCK
    [$buffer findITerm A] connect $wire
    [$buffer findITerm X] connect $tail
    $pin connect $tail
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    if {[$box yMin] <= [$macro yMin]} {
        place_fixed $buffer $pin_x [expr {[$macro yMin] - 10 * $dbu - $row_height}]
    } elseif {[$box yMax] >= [$macro yMax]} {
        place_fixed $buffer $pin_x [expr {[$macro yMax] + 10 * $dbu}]
    } else {
        utl::error FLW 962 "[[$pin getInst] getName]/[[$pin getMTerm] getName] is on neither the south nor the north edge"
    }
    set_net_routing -layers met3-met4 [get_nets [$wire getName]]
    utl::info FLW 963 [format "%s/%s on bank_clock_%d from %s, %s um away" [[$pin getInst] getName] [[$pin getMTerm] getName] $index \
        [$gated getName] [micron [expr {abs([lindex [$buffer getLocation] 0] - $gate_x) + abs([lindex [$buffer getLocation] 1] - $gate_y)}]]]
    incr index
}
global_connect

# trunk balance
# The balance is judged on estimates from the kit's extraction rules for the slow corner, the rules
# of the sign-off's extraction. The flow's own estimate takes the long trunk wires at a third of
# their resistance and leaves the far taps late.
source [file join [file dirname [info script]] clock_balance.tcl]
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
balance_trunk {estimate_parasitics -placement}
balance_banks {estimate_parasitics -placement}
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

    # The delay cell goes beside the lower of its two capture flops, which stand over the pin.
    # Where the placer left the input buffer, one lay 60 um from its flops, and the longer wire
    # raised lane 1's capture skew at the slow corner from 0.096 to 0.181 ns (run clock-3).
    set delay [lindex $loads 0]
    set flops [lmap pin [[[$delay findITerm X] getNet] getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
    set lower [lindex [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} $flops] 0]
    lassign [$lower getLocation] flop_x flop_y
    $delay setOrient [$lower getOrient]
    $delay setLocation [expr {$flop_x + [[$lower getMaster] getWidth]}] $flop_y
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
