# A spare flop serves only near registers of its own clock, where a fix would use it. After the
# first global placement, a cluster whose flops' clock reaches no other register within 150 um of
# the cluster's centre keeps its gates and gives up its flops, and the plan is written again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {160.0 * $dbu}]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# clusters
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] match cluster]} {
        dict lappend members $cluster $inst
    }
}

# flops without a register nearby
set removed 0
set clusters_left 0
dict for {cluster insts} $members {
    set sum_x 0.0
    set sum_y 0.0
    set flops {}
    foreach inst $insts {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        continue
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    set nearest ""
    foreach flop $flops {
        foreach pin [[[$flop findITerm CLK] getNet] getITerms] {
            set other [$pin getInst]
            if {[string match spare_* [$other getName]] || ![regexp {^sky130_fd_sc_hd__s?e?df} [[$other getMaster] getName]]} {
                continue
            }
            lassign [centre_of $other] x y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest ne "" && $nearest <= $reach} {
        continue
    }
    # The tie nets are dont_touch, which also bars taking a flop off them.
    set ties [lmap side {low high} { $block findNet ${cluster}_tie_$side }]
    foreach net $ties {
        $net setDoNotTouch 0
    }
    foreach flop $flops {
        odb::dbInst_destroy $flop
        incr removed
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    incr clusters_left
    utl::info FLW 964 "$cluster gives up its flops, nearest register of their clock [expr {$nearest eq "" ? "none" : [format "%.0f um" [expr {$nearest / $dbu}]]}]"
}
utl::info FLW 965 "$removed spare flops of $clusters_left clusters removed, [expr {[llength [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL" ? $inst : [continue]} }]]}] kept"

source [file join [file dirname [info script]] spare_plan.tcl]
write_spare_plan
