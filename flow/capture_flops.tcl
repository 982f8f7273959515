# Within their region the placer still drew a lane's capture flops up to 70 um from their pins,
# towards the lane's logic, and the longer wire from the pin's delay cell added up to 0.13 ns to
# a lane's capture skew at the slow corner. Each pin's two capture flops are therefore put over
# the pin, one above the other, and the pins of a lane take three pairs of rows in turn, so that
# neighbouring pairs do not overlap. Detailed placement then legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set bottom [expr {[$core yMin] + 4 * $row_height}]

proc loads_of {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

# a port's capture flops, directly on its net or behind its input buffer
proc captures_of {bterm} {
    set flops {}
    foreach pin [loads_of [$bterm getNet]] {
        set inst [$pin getInst]
        if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
            lappend flops $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach load [loads_of [$output getNet]] {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend flops [$load getInst]
                    }
                }
            }
        }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops
}

set moved 0
foreach k {0 1 2 3} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^rx_(data|frame|servo)$k" [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
        }
    }
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x bterm
        set flops [captures_of $bterm]
        if {[llength $flops] != 2} {
            utl::error FLW 967 "[$bterm getName] reaches [llength $flops] capture flops, not two"
        }
        foreach flop $flops level {0 1} {
            set row [expr {4 + 2 * ($index % 3) + $level}]
            set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
            $flop setLocation $x [expr {$bottom + 2 * ($index % 3) * $row_height + $level * $row_height}]
            $flop setPlacementStatus PLACED
            incr moved
        }
        incr index
    }
}
utl::info FLW 968 "$moved capture flops put over their pins"
