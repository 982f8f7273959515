set passed 0
set failed 0

proc check {condition text} {
    upvar #0 passed passed failed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
    } else {
        incr failed
        puts "FAIL: $text"
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
if {[info exists ::env(BOUND_LIBS)]} {
    foreach lib $::env(BOUND_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# flow settings
set settings {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file
check {[dict exists $settings DIE_AREA] && [dict exists $settings CORE_AREA]} "the outline is not given by its corners"
check {[dict get $settings MAX_ROUTING_LAYER] eq "met4"} "signals may route above met4"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
check {abs($die_width / $die_height - 1.6) < 0.005} "die is [format %.4f [expr {$die_width / $die_height}]] times as wide as it is tall"
check {abs($core_width / $core_height - 1.6) < 0.005} "core is [format %.4f [expr {$core_width / $core_height}]] times as wide as it is tall"
foreach {side margin} [list \
        west [microns [expr {[$core xMin] - [$die xMin]}]] east [microns [expr {[$die xMax] - [$core xMax]}]] \
        south [microns [expr {[$core yMin] - [$die yMin]}]] north [microns [expr {[$die yMax] - [$core yMax]}]]] {
    check {$margin >= 10.0} "$side core margin is [format %.2f $margin] um"
}

# utilization at the floorplan, from the synthesized netlist
set area 0.0
set file [open $::env(NETLIST)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(sky130_\w+)\s} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file
set utilization [expr {100 * $area / ($core_width * $core_height)}]
puts "floorplan utilization [format %.2f $utilization]%"
check {abs($utilization - 46.0) <= 0.5} "floorplan utilization is [format %.2f $utilization]%, not 46.0% +- 0.5%"

# macros
proc macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    check {0} "no macro matches $pattern"
    return ""
}

set even [lmap k {0 1 2 3} { macro "g_engine\\\[$k\\\].u_engine.u_bank_even.u_macro" }]
set odd [lmap k {0 1 2 3} { macro "g_engine\\\[$k\\\].u_engine.u_bank_odd.u_macro" }]
set tap_a [macro u_tap_store.u_bank_a.u_macro]
set tap_b [macro u_tap_store.u_bank_b.u_macro]
set south [concat $even $tap_a]
set north [concat $odd $tap_b]
foreach inst $south {
    check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], not R0"
}
foreach inst $north {
    check {[$inst getOrient] eq "MX"} "[$inst getName] is [$inst getOrient], not MX"
}
foreach inst [concat $south $north] {
    set top [microns [[$inst getBBox] yMax]]
    set above [expr {$top - 6.9 * floor($top / 6.9)}]
    check {$above >= 0.8 && $above <= 1.5} "[$inst getName] has its top edge [format %.2f $above] um above the 6.9 um grid"
}
foreach lower $even upper $odd {
    check {[[$lower getBBox] xMin] == [[$upper getBBox] xMin]} "[$lower getName] and [$upper getName] form no column"
    check {[[$lower getBBox] yMax] < [[$upper getBBox] yMin]} "[$lower getName] is not south of [$upper getName]"
}
check {[[$tap_a getBBox] xMin] == [[$tap_b getBBox] xMin]} "the tap banks form no column"
foreach row [list $south $north] {
    set previous ""
    foreach inst $row {
        if {$previous ne ""} {
            set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            check {$gap >= 60.0} "gap of [format %.1f $gap] um between [$previous getName] and [$inst getName]"
        }
        set previous $inst
    }
    set west_space [microns [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
    set east_space [microns [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    check {abs($west_space - 20.0) <= 0.5} "west end macro stands [format %.2f $west_space] um from the core edge"
    check {abs($east_space - 20.0) <= 0.5} "east end macro stands [format %.2f $east_space] um from the core edge"
}

# end strips
# Each end macro has a hard blockage from its outer edge to the core edge, over its height.
foreach inst [list [lindex $even 0] [lindex $odd 0] $tap_a $tap_b] {
    set box [$inst getBBox]
    if {$inst in [list $tap_a $tap_b]} {
        set strip [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    } else {
        set strip [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set covered [$blockage getBBox]
        if {![$blockage isSoft] && [$covered xMin] <= [lindex $strip 0] && [$covered yMin] <= [lindex $strip 1]
            && [$covered xMax] >= [lindex $strip 2] && [$covered yMax] >= [lindex $strip 3]} {
            set found 1
        }
    }
    check {$found} "no placement blockage over the end strip of [$inst getName]"
}

# pins
# Lanes sit on the south edge, the bus in the middle third of the west (in) and east (out) edges
# with each bit at one height on both, and every other port on the north edge.
proc side_of {port} {
    set die [[ord::get_db_block] getDieArea]
    set box [$port getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc center_of {port} {
    set box [$port getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set max_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set side [side_of $port]
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    check {[$layer getRoutingLevel] <= $max_level} "$name lies on [$layer getName], above met4"
    if {[string match rx_* $name] && ![string match rx_rst_n* $name]} {
        check {$side eq "south"} "$name is on the $side edge, not south"
    } elseif {[string match bm_in_* $name]} {
        check {$side eq "west"} "$name is on the $side edge, not west"
    } elseif {[string match bm_out_* $name]} {
        check {$side eq "east"} "$name is on the $side edge, not east"
    } else {
        check {$side eq "north"} "$name is on the $side edge, not north"
    }
    if {[string match bm_* $name]} {
        set y [lindex [center_of $port] 1]
        check {$y >= $die_height / 3 && $y <= 2 * $die_height / 3} "$name lies outside the middle third of its edge"
        if {[regsub {^bm_in_} $name bm_out_ twin]} {
            set other [$block findBTerm $twin]
            check {$other ne "NULL" && abs([lindex [center_of $other] 1] - $y) < 0.01} "$name and $twin are not at one height"
        }
    }
}

foreach k {0 1 2 3} bank $even {
    set pins [lmap port [$block getBTerms] {
        expr {[regexp "^rx_(clk|frame|data|servo)$k" [$port getName]] ? [list [lindex [center_of $port] 0] [$port getName]] : [continue]}
    }]
    set pins [lsort -real -index 0 $pins]
    check {[llength $pins] == ($k in {0 3} ? 11 : 10)} "lane $k has [llength $pins] pins"
    set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
    set column [microns [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]]
    check {abs($middle - $column) <= 10.0} "lane $k pins are centered [format %.1f [expr {$middle - $column}]] um off its column"
    set clock [lsearch -index 1 $pins rx_clk$k]
    check {$clock == [llength $pins] / 2 || $clock == ([llength $pins] - 1) / 2} "rx_clk$k is pin $clock of its group, not the middle one"
    set pitches [lmap a [lrange $pins 0 end-1] b [lrange $pins 1 end] { format %.3f [expr {[lindex $b 0] - [lindex $a 0]}] }]
    check {[llength [lsort -unique $pitches]] == 1} "lane $k pins are not at one pitch"
}

# scan chains
# Each chain is traced from scan_in to scan_out through buffers. It stays in one clock domain and
# under 1,000 flops, a lane chain starts with its falling-edge flops, and no chain ends on the
# first stage of a synchronizer.
proc is_flop {inst} {
    regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# A buffer or inverter: one signal input and one output, X for a buffer and Y for an inverter.
proc single_input {inst} {
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        } elseif {[$pin isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        return [list [lindex $inputs 0] [lindex $outputs 0] [expr {[[[lindex $outputs 0] getMTerm] getName] eq "Y"}]]
    }
    return {}
}

# The clock port behind a flop, through buffers, inverters and clock gates, and whether the flop
# takes the falling edge.
proc clock_of {flop} {
    set pin [$flop findITerm CLK]
    set falling [expr {$pin eq "NULL"}]
    if {$falling} {
        set pin [$flop findITerm CLK_N]
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $falling]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            lassign [single_input $cell] input output inverting
            if {$input eq ""} {
                break
            }
            set falling [expr {$falling ^ $inverting}]
        }
        set net [$input getNet]
    }
    return [list none $falling]
}

# The flops whose scan input the net reaches and the scan outputs that it reaches, through buffers
# and inverters, each with the number of inversions on the way.
proc scan_loads {net {inversions 0}} {
    set flops {}
    set ports [lmap port [$net getBTerms] {
        expr {[string match scan_out* [$port getName]] ? [list [$port getName] $inversions] : [continue]}
    }]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[[$pin getMTerm] getName] eq "SCD" && [is_flop $inst]} {
            lappend flops [list $inst $inversions]
        } elseif {![is_flop $inst] && [llength [set buffer [single_input $inst]]]} {
            lassign $buffer input output inverting
            lassign [scan_loads [$output getNet] [expr {$inversions + $inverting}]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        }
    }
    list $flops $ports
}

# A synchronizer's first stage takes a constant or a flop of another domain, and feeds only the
# data input of one flop of its own domain.
proc first_stage {flop} {
    set data [[$flop findITerm D] getNet]
    set output [[$flop findITerm Q] getNet]
    if {$data eq "NULL" || $output eq "NULL" || [set source [driver_of $data]] eq "NULL"} {
        return 0
    }
    set loads [lmap pin [$output getITerms] {
        expr {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD" ? $pin : [continue]}
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return 0
    }
    set cell [$source getInst]
    if {[string match *conb* [[$cell getMaster] getName]]} {
        return 1
    }
    expr {[is_flop $cell] && [lindex [clock_of $cell] 0] ne [lindex [clock_of $flop] 0]}
}

set clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 buf_clk}
lappend clocks {*}[lrepeat 11 core_clk]
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ends {}
    set inverted 0
    while {[llength $members] <= 20000} {
        lassign [scan_loads $net] flops ports
        if {[llength $ports]} {
            set ends [lindex $ports 0 0]
            set inverted [expr {$inverted || [lindex $ports 0 1] % 2}]
            break
        }
        if {[llength $flops] != 1} {
            break
        }
        lassign [lindex $flops 0] flop inversions
        set inverted [expr {$inverted || $inversions % 2}]
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    check {$ends eq "scan_out\[$chain\]"} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    check {!$inverted} "chain $chain inverts its data on the way"
    check {[llength $members] > 0 && [llength $members] <= 1000} "chain $chain holds [llength $members] flops"
    set expected [lindex $clocks $chain]
    set rising_seen 0
    foreach flop $members {
        lassign [clock_of $flop] clock falling
        check {$clock eq $expected} "[$flop getName] in chain $chain is clocked by $clock, not $expected"
        if {$chain < 4} {
            check {!($falling && $rising_seen)} "falling-edge [$flop getName] follows a rising-edge flop in chain $chain"
            set rising_seen [expr {$rising_seen || !$falling}]
        }
    }
    if {$chain < 4 && [llength $members]} {
        check {[lindex [clock_of [lindex $members 0]] 1]} "chain $chain does not start with a falling-edge flop"
    }
    if {[llength $members]} {
        check {![first_stage [lindex $members end]]} "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
    incr stitched [llength $members]
}
# Spare flops are tied off and belong on no chain.
set flops [llength [lmap inst [$block getInsts] { expr {[is_flop $inst] && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]]
check {$stitched == $flops} "$stitched of $flops flops are on the chains"

# placed timing before repair
# On the placed design after the electrical repair and before any timing repair, the worst setup
# slack at the slow corner must be within 5% of the core_clk period. Only the CI run gives the
# libraries and constraints, since the bound means nothing once timing has been repaired.
if {[info exists ::env(BOUND_LIBS)]} {
    read_sdc $::env(BOUND_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set bound [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
    check {[llength $paths]} "no timed path in the placed design"
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    puts "placed setup slack before repair: [format %.3f $worst] ns, bound [format %.3f $bound] ns, core_clk at [get_property [get_clocks core_clk] period] ns"
    check {$worst >= $bound} "placed setup slack before repair is [format %.3f $worst] ns, below [format %.3f $bound] ns"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max
}

puts "floorplan and scan: $passed passed, $failed failed"
if {$failed} {
    utl::error FLW 950 "$failed floorplan or scan checks failed"
}
