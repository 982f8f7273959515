# Left to itself, the placer packs the logic into one heap near the middle of the die, far from the
# banks and pins that it serves. Regions give global placement the plan's columns: each engine in
# the middle band of its column and each lane's receiver in the south band under its pins, and
# the two pass-through stages in the west and east halves. An engine's interpolator, canceller and
# channel state take the south half of its column and the rest of the engine the north half, so
# that the loop from the interpolated sample to the phase never crosses the spine. The placer treats a region as a fence,
# so a spine across the middle band, the tap bank column, the north band and parts of the south
# band stay free for the shared logic, the write staging of the banks and the port buffers. The
# regions are removed after global placement, so that repair and the clock tree may place their
# cells anywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc bank_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    utl::error FLW 961 "no macro matches $pattern"
}

proc region {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {int($value)} }]
    }
    return $region
}

# geometry
# Columns reach halfway across the gaps beside their banks. A lane takes the lower half of the
# south band across its column, under its pins, and the upper half east of the even bank's write
# pins, which lie within 300 um of the bank's west edge; the rest is left to the write staging.
# Four rows along the south edge and a spine of 120 um across the middle band stay free. A wider
# spine left the loop regions too dense to route (run overflow-1).
set edge_strip [expr {4 * $row_height}]
set staging_width [expr {300 * $dbu}]
set spine [expr {120 * $dbu}]
set pass_height [expr {60 * $dbu}]
set capture_margin [expr {30 * $dbu}]
set capture_rows 6

set even [lmap k {0 1 2 3} { bank_of "g_engine\\\[$k\\\].u_engine.u_bank_even.u_macro" }]
set odd [lmap k {0 1 2 3} { bank_of "g_engine\\\[$k\\\].u_engine.u_bank_odd.u_macro" }]
set tap_a [bank_of u_tap_store.u_bank_a.u_macro]
set south_top [[[lindex $even 0] getBBox] yMin]
set middle_y [expr {([[[lindex $even 0] getBBox] yMax] + [[[lindex $odd 0] getBBox] yMin]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bottom [expr {[$core yMin] + $edge_strip}]

set labels {}
set regions {}
foreach k {0 1 2 3} bank $even {
    set box [$bank getBBox]
    if {$k == 0} {
        set west [$box xMin]
    } else {
        set west [expr {([$box xMin] + [[[lindex $even [expr {$k - 1}]] getBBox] xMax]) / 2}]
    }
    set next [lindex [concat $even $tap_a] [expr {$k + 1}]]
    set east [expr {([$box xMax] + [[$next getBBox] xMin]) / 2}]
    set split [expr {[$box xMin] + $staging_width}]
    set lane_top [expr {($bottom + $south_top) / 2}]
    dict set regions loop_$k [region loop_$k [list \
        [list $west [$box yMax] $east [expr {$middle_y - $spine / 2}]]]]
    dict set regions engine_$k [region engine_$k [list \
        [list $west [expr {$middle_y + $spine / 2}] $east [[[lindex $odd $k] getBBox] yMin]]]]

    # The capture flops of the lane's pins take a region of their own, six rows over the pins, which
    # the lane's region surrounds. Left in the lane's region, the placer drew lane 3's frame flops
    # 130 and 270 um west of their pin, towards the lane's reset mux and the scan input of chain 3
    # that the falling-edge frame flop heads (release 1.3).
    set pin_xs {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^rx_(data|frame|servo|clk)$k" [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set capture_west [expr {[tcl::mathfunc::min {*}$pin_xs] - $capture_margin}]
    set capture_east [expr {[tcl::mathfunc::max {*}$pin_xs] + $capture_margin}]
    set capture_top [expr {$bottom + $capture_rows * $row_height}]
    dict set regions capture_$k [region capture_$k [list [list $capture_west $bottom $capture_east $capture_top]]]
    dict set regions lane_$k [region lane_$k [list \
        [list $west $bottom $capture_west $lane_top] [list $capture_east $bottom $east $lane_top] \
        [list $capture_west $capture_top $capture_east $lane_top] [list $split $lane_top $east $south_top]]]
    foreach unit {u_xtalk.* u_chan_state.* tap_sample* h0* h1* h2* h3* product_* x*} {
        dict set labels "g_engine\\\[$k\\\].u_engine.$unit" loop_$k
    }
    # Each engine's copy of kp and ki in the register port (bits 3k to 3k + 2) sits by its loop step.
    foreach bit [list [expr {3 * $k}] [expr {3 * $k + 1}] [expr {3 * $k + 2}]] {
        dict set labels "u_reg_port.kp\\\[$bit\\\]*" loop_$k
        dict set labels "u_reg_port.ki\\\[$bit\\\]*" loop_$k
    }
    dict set labels "g_engine\\\[$k\\\].*" engine_$k
    dict set labels "g_lane\\\[$k\\\].*" lane_$k
}
dict set regions pass_west [region pass_west [list \
    [list [$core xMin] [expr {$middle_y - $pass_height / 2}] $middle_x [expr {$middle_y + $pass_height / 2}]]]]
dict set regions pass_east [region pass_east [list \
    [list $middle_x [expr {$middle_y - $pass_height / 2}] [$core xMax] [expr {$middle_y + $pass_height / 2}]]]]
dict set labels "u_bm_pass.stage1_*" pass_west
dict set labels "u_bm_pass.stage2_*" pass_east

# registers and macros
# They take the region of their name. Every other register and macro is shared logic.
proc is_register {inst} {
    regexp {^sky130_fd_sc_hd__(s?e?df|dl)} [[$inst getMaster] getName]
}

set label_of {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    if {[is_register $inst] || [$master isBlock]} {
        set name [string map {\\ {}} [$inst getName]]
        set label shared
        dict for {pattern region} $labels {
            if {[string match $pattern $name]} {
                set label $region
                break
            }
        }
        dict set label_of $inst $label
    } elseif {[llength [$inst getITerms]] > 2} {
        lappend gates $inst
    }
}

# capture flops
# A flop whose data input is an rx_ pin of lane k is a capture flop of that lane.
foreach k {0 1 2 3} {
    foreach bterm [$block getBTerms] {
        if {![regexp "^rx_(data|frame|servo)$k" [$bterm getName]]} {
            continue
        }
        foreach pin [[$bterm getNet] getITerms] {
            if {[[$pin getMTerm] getName] eq "D" && [is_register [$pin getInst]]} {
                dict set label_of [$pin getInst] capture_$k
            }
        }
    }
}

# write staging
# The cells that drive a bank's write port, back through buffers and inverters to the register
# or gate that makes each signal, are shared logic. The even and odd banks of an engine share
# most of them, so the placer finds their place between the two write ports.
proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![regexp {^(din0|wmask0|addr0|csb0|web0)} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            dict set label_of $driver shared
            set input [single_input $driver]
            if {[is_register $driver] || $input eq ""} {
                break
            }
            set net [$input getNet]
        }
    }
}

# gates
# A gate joins the region of the labelled cells that it shares nets with, and is shared when these
# lie in two regions or are all shared. Labels spread from the registers for as long as gates take
# one. Nets of high fanout, such as resets and enables, are left out.
set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
        continue
    }
    set insts [lsort -unique [lmap pin $pins { $pin getInst }]]
    foreach inst $insts {
        dict lappend neighbours $inst {*}$insts
    }
}

set open $gates
for {set round 0} {$round < 50 && [llength $open]} {incr round} {
    set found {}
    set waiting {}
    foreach gate $open {
        set seen {}
        set shared 0
        if {[dict exists $neighbours $gate]} {
            foreach other [dict get $neighbours $gate] {
                if {![dict exists $label_of $other]} {
                    continue
                }
                set label [dict get $label_of $other]
                if {$label eq "shared"} {
                    set shared 1
                } else {
                    dict set seen $label 1
                }
            }
        }
        if {[dict size $seen] == 1} {
            dict set found $gate [lindex [dict keys $seen] 0]
        } elseif {[dict size $seen] > 1 || $shared} {
            dict set found $gate shared
        } else {
            lappend waiting $gate
        }
    }
    if {![dict size $found]} {
        break
    }
    set label_of [dict merge $label_of $found]
    set open $waiting
}

set counts {}
dict for {inst label} $label_of {
    if {$label ne "shared" && ![[$inst getMaster] isBlock]} {
        [dict get $regions $label] addInst $inst
        dict incr counts $label
    }
}
dict for {name count} $counts {
    utl::info FLW 962 "$count instances held to region $name"
}
utl::info FLW 963 "[expr {[dict size $label_of] - [tcl::mathop::+ {*}[dict values $counts]]}] registers, macros and gates shared, [llength $open] gates unreached after $round rounds"
