source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc find_register {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 970 "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    utl::error FLW 971 "net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 972 "[$inst getName]/$pin is not connected"
    }
    return [$term getNet]
}

proc expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 973 "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
}

# the gates of the request's next state
# In the netlist of release 1.0 an or3b decodes reg_req, the core reset and the acknowledge seen
# into the accept term, which sets the request and loads the held address, data and direction. An
# o21ai keeps the request while reg_ack is low or reg_req is high.
set request [find_register $block {u_reg_port.request$_*}]
set reg_ack [pin_net [find_register $block {u_reg_port.reg_ack$_*}] Q]
set core_in_reset [$block findNet {u_reg_port.u_core_reset_sync.stage_q[1]}]
set next_state [driver [pin_net $request D]]
expect_master $next_state sky130_fd_sc_hd__nand2_1
set accept [driver [pin_net $next_state B]]
set hold [driver [pin_net $next_state A]]
expect_master $accept sky130_fd_sc_hd__or3b_1
expect_master $hold sky130_fd_sc_hd__o21ai_0
if {[pin_net $accept A] ne $core_in_reset || [pin_net $hold B1] ne [pin_net $request Q]
        || [pin_net $hold A2] ne [pin_net $accept C_N]} {
    utl::error FLW 974 "the request's gates are not connected as expected"
}
set reg_req [pin_net $accept C_N]
utl::info FLW 975 "accept [$accept getName], hold [$hold getName], request [$request getName]"

# Fillers make way for the new gates, and every other cell keeps its place.
remove_fillers
global_route -start_incremental

# accept: or3b to or4b
# A request is accepted only while reg_ack is low, since the request can now fall before reg_ack.
set location [$accept getLocation]
set accept_wide [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or4b_1] eco_reg_port_accept]
foreach {from to} {A A B B C_N D_N X X} {
    [$accept_wide findITerm $to] connect [pin_net $accept $from]
}
[$accept_wide findITerm C] connect $reg_ack
odb::dbInst_destroy $accept
$accept_wide setLocation {*}$location
$accept_wide setPlacementStatus PLACED

# hold: reg_req only while the core reset is not seen
# An acknowledged request is dropped once the core reset is seen, so that core_clk does not make
# the access again after its reset.
set kept [odb::dbNet_create $block eco_reg_port_request_kept]
set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2b_1] eco_reg_port_request_gate]
[$gate findITerm A_N] connect $core_in_reset
[$gate findITerm B] connect $reg_req
[$gate findITerm X] connect $kept
[$hold findITerm A2] disconnect
[$hold findITerm A2] connect $kept
$gate setLocation {*}[$hold getLocation]
$gate setPlacementStatus PLACED
set new_cells [list $accept_wide $gate]
global_connect

# Only the new gates move when they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# the nets of the new gates are routed again
set changed {}
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
            lappend changed $net
        }
    }
}
foreach net $changed {
    utl::info FLW 976 "net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antenna.rpt

# slack after the change, on the router's estimate of the new wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -through [$gate findITerm X] -format full_clock_expanded
report_checks -path_delay max -through [$accept_wide findITerm X] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_route.odb
