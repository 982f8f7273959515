set failures {}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
puts "checks: reading constraints"
read_sdc $::env(SDC)
puts "checks: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# constraints
# Every endpoint and output is timed. An endpoint that only a maximum delay bounds, such as the
# first stage of a synchronizer on another domain's reset pin, counts as timed. The reset inputs
# are asynchronous and bounded by a maximum delay, so they alone may lack an input delay.
proc listed {command file} {
    {*}$command > $file
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Warning* $name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

check_setup -verbose -multiple_clock -loops -generated_clocks -no_output_delay > $::env(REPORT).setup
set file [open $::env(REPORT).setup]
set setup [string trim [read $file]]
close $file
if {$setup ne ""} {
    lappend failures "constraints: $setup"
}
foreach name [listed {check_setup -verbose -no_clock} $::env(REPORT).clocks] {
    lappend failures "constraints: register pin $name has no clock"
}
# An output port that check_setup lists is untimed, since only pins carry a slack.
foreach name [listed {check_setup -verbose -unconstrained_endpoints} $::env(REPORT).endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
        lappend failures "constraints: endpoint $name is not timed"
    }
}
foreach name [listed {check_setup -verbose -no_input_delay} $::env(REPORT).inputs] {
    if {![string match *rst_n* $name]} {
        lappend failures "constraints: input $name has no input delay"
    }
}

# macros
# Each macro is fixed inside the core, on the manufacturing grid, and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# supplies
# Every supply pin of every instance is on a supply net, and both grids hang together. The cells
# are not yet in rows, so the grids are checked as at the floorplan.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(REPORT).$net} message]} {
        lappend failures "supply net $net: $message"
    }
}

set report [open $::env(REPORT) w]
foreach failure $failures {
    puts $report $failure
}
puts $report "[llength $failures] failed"
close $report
if {[llength $failures]} {
    utl::error FLW 940 "[llength $failures] checks of the placed design failed, listed in $::env(REPORT)"
}
