# core_clk enters at the middle of the north edge and branches at the center of the middle band
# to the engine columns and the bands. Each engine's clock gate stands at its column's branch,
# where the middle band's center line crosses the column, and the tree builder balances the
# gated branches against the ungated registers.
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    utl::error FLW 971 "no macro matches $pattern"
}

# engine clock gates
foreach k {0 1 2 3} {
    set even [[macro_named "g_engine\\\[$k\\\].u_engine.u_bank_even.u_macro"] getBBox]
    set odd [[macro_named "g_engine\\\[$k\\\].u_engine.u_bank_odd.u_macro"] getBBox]
    set gate [$block findInst "g_engine\\\[$k\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} {
        utl::error FLW 972 "no clock gate g_engine\[$k\].u_gate.u_cell"
    }
    set x [expr {([$even xMin] + [$even xMax] - [[$gate getMaster] getWidth]) / 2}]
    set y [expr {([$even yMax] + [$odd yMin]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 973 "clock gate of engine $k at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced apart from the registers
# that talk to them. A clock pin with registers of its own clock within 150 um is taken off before
# the tree is built and hung on the register tree afterwards (clock_repair.tcl), on the nearest
# leaf. A pin with none nearby stays on, so that the tree builder buffers the way to it.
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
        if {![registers_near $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {150 * $dbu}]]} {
            utl::info FLW 976 "[$inst getName]/$name stays on [$net getName] for the tree"
            continue
        }
        lappend ::sram_clock_pins [list $pin [$net getName]]
        $pin disconnect
    }
}
utl::info FLW 975 "[llength $::sram_clock_pins] SRAM clock pins taken off their nets for the tree"
