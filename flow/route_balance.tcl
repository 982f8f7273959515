# trunk balance on the routed layout
# The balances after the tree and on the global routes rest on the router's estimates, and those
# leave the far taps up to 0.2 ns apart once the layout is extracted as the sign-off extracts it.
# The routed design is therefore extracted here by OpenROAD with the kit's slow-corner rules, and
# the delay cells and buffers of the trunk are sized once more against those parasitics. The cells
# that change are then placed and their nets routed again. Cells are only resized, never added or
# removed, since a cut net no longer has the extracted parasitics (run clock-2).
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set work [file join $::env(RESULTS_DIR) trunk_balance]
file mkdir $work
write_def $work/route.def

set ::env(LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(DEF) $work/route.def
set ::env(RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::env(CORNER) slow
set ::env(SPEF) $work/route_slow.spef
set ::env(KEEP_NAMES) 1
exec $::env(SIGNOFF_EXTRACTOR) -exit -no_splash -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] .. scripts handoff extract.tcl] > $work/extract.log 2>@1
read_spef -corner slow $::env(SPEF)

# the cells of the trunk before the balance, with their masters
set before {}
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk_branch_|core_clk_tap_|core_clk_gate_driver_|clock_delay_|bank_clock_)} [$inst getName]]} {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
balance_trunk {} 1
balance_banks {} 1

# Only the new and resized cells move when they are placed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(core_clk_branch_|core_clk_tap_|core_clk_gate_driver_|clock_delay_|bank_clock_)} $name]
            && (![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName])} {
        lappend changed $inst
    }
}
utl::info FLW 960 "[llength $changed] trunk cells changed on the routed layout"
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_balance.rpt -verbose 1
} else {
    global_route -end_incremental
}
