# Metal-only trial on a copy of the final database: an inverter pair from the nearest spare cluster
# goes into one register's data input, and a spare flop takes over part of another register's
# loads as its copy. Only wires change, so every cell keeps its place.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_START)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# target register and nearest cluster
# Each candidate is named as in the RTL, and synthesis adds its cell type after a dollar sign. The
# candidate nearest to a cluster with both inverters is taken, so that the pair's wires stay short.
proc nearest_pair {x y} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_[0-9]+)_inv_2$} [$inst getName]]} {
            lassign [$inst getLocation] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance [string range [$inst getName] 0 end-6]]
            }
        }
    }
    return $best
}

set choice {}
foreach name $::env(TRIAL_REGISTER) {
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
            set best [nearest_pair {*}[$inst getLocation]]
            if {![llength $choice] || [lindex $best 0] < [lindex $choice 0]} {
                set choice [concat $best $inst]
            }
        }
    }
}
if {![llength $choice]} {
    utl::error FLW 980 "no register matches $::env(TRIAL_REGISTER)"
}
lassign $choice distance cluster register
set data_pin [$register findITerm D]
set data [$data_pin getNet]
set first [$block findInst ${cluster}_inv_2]
set second [$block findInst ${cluster}_inv_4]
if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 981 "cluster $cluster has no inverter pair"
}
set tie [[$first findITerm A] getNet]
utl::info FLW 982 [format "register %s, data net %s, cluster %s %.1f um away" [$register getName] [$data getName] \
    $cluster [expr {$distance / 1000.0}]]

# reconnection
# The spares are dont_touch until a change takes them.
global_route -start_incremental
foreach object [list $first $second $tie] {
    $object setDoNotTouch 0
}
set between [odb::dbNet_create $block ${cluster}_inv_2_out]
set inverted [odb::dbNet_create $block ${cluster}_inv_4_out]
[$first findITerm A] disconnect
[$first findITerm A] connect $data
[$first findITerm Y] connect $between
[$second findITerm A] disconnect
[$second findITerm A] connect $between
[$second findITerm Y] connect $inverted
$data_pin disconnect
$data_pin connect $inverted
foreach object [list $first $second $tie] {
    $object setDoNotTouch 1
}
set rerouted [list $data $between $inverted $tie]

# spare flop as a copy of a register
source [file join [file dirname [info script]] spare_flop_trial.tcl]

# routing of the changed nets
foreach net $rerouted {
    utl::info FLW 983 "net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_trial_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_trial_antenna.rpt

# clock wire after
set words [wire_words $leaf]
utl::info FLW 996 "leaf [$leaf getName] after: [llength [$leaf getITerms]] pins, wire of [expr {[llength $words] / 2}] words, [[$leaf getWire] getLength] dbu"
if {$words ne $leaf_words} {
    utl::error FLW 997 "the wire of [$leaf getName] changed"
}
utl::info FLW 998 "the wire of [$leaf getName] is unchanged, word for word"

# slack through the pair and the clone, on the router's estimate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -through [$second findITerm Y] -format full_clock_expanded
report_checks -path_delay min -through [$second findITerm Y] -format full_clock_expanded
report_checks -path_delay max -to [$clone findITerm D] -format full_clock_expanded
report_checks -path_delay min -to [$clone findITerm D] -format full_clock_expanded
report_checks -path_delay max -through [$clone findITerm Q] -format full_clock_expanded
report_checks -path_delay min -through [$clone findITerm Q] -format full_clock_expanded

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 984 "metal-only trial written"
