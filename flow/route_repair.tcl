source [file join [file dirname [info script]] route_balance.tcl]

# last repair on the routed layout
# The trunk balance above is the last change to the clocks. Setup and hold are repaired once more
# after it, in both modes, on OpenROAD's extraction of the balanced layout with the kit's rules for
# each corner, and the cells that the repair adds or changes are then placed and routed again.
set block [ord::get_db_block]
set work [file join $::env(RESULTS_DIR) last_repair]
file mkdir $work
write_def $work/route.def

set ::env(LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(DEF) $work/route.def
set ::env(KEEP_NAMES) 1
foreach {corner rules} {slow max fast min} {
    set ::env(CORNER) $corner
    set ::env(RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set ::env(SPEF) $work/route_$corner.spef
    exec $::env(SIGNOFF_EXTRACTOR) -exit -no_splash -no_init -threads $::env(NUM_CORES) \
        [file join [file dirname [info script]] .. scripts handoff extract.tcl] > $work/extract_$corner.log 2>@1
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $work/route_$corner.spef
    read_spef -corner shift_$corner $work/route_$corner.spef
}

proc worst_slacks {} {
    set figures {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach side {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
                get_property $path slack
            }]
            lappend figures [format "%s %s %.3f" $scene [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
        }
    }
    return [join $figures ", "]
}
utl::info FLW 951 "routed slack before the last repair: [worst_slacks]"

# the cells and the connections of every net before the repair
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Hold is repaired last, so that nothing after it changes a clock or a path. Removed buffers and
# swapped pins would leave routed wires on the wrong pins, so setup repair only sizes cells and adds
# buffers. The hold margin is that of the tree stage, whose variables the flow drops before routing.
# Setup is repaired with 0.25 ns in hand, because the new routes of the repaired cells took back up
# to 0.17 ns at 10 ns (run grade-2).
global_route -start_incremental

# Slews are repaired with 5% in hand, since the sign-off's extraction read one net of release 1.3
# at 1.502 ns against the limit of 1.5 ns where this extraction had it under.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.25 -sequence sizeup,buffer -skip_pin_swap -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 0.15

set changed {}
set changed_names {}
set clock_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        lappend changed $inst
        dict set changed_names $name 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                incr clock_cells
            }
        }
    }
}
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
        dict set rewired $name $net
    }
}
utl::info FLW 952 "last repair: [llength $changed] cells added or changed, $clock_cells of them driving clock nets, [dict size $rewired] nets rewired"

# Only the new, resized and moved cells are placed again.
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rewired [$net getName] $net
            }
        }
    }
    foreach net [dict values $rewired] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1

    # The new routes can break antenna rules again.
    if {[check_antennas]} {
        repair_antennas -ratio_margin 30
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antennas.rpt -verbose 1
    }
} else {
    global_route -end_incremental
}
utl::info FLW 953 "routed slack after the last repair, new nets estimated: [worst_slacks]"

source [file join [file dirname [info script]] route_figures.tcl]
