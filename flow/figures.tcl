# Figures of a stage for the run table: slack in each scene (a corner, or a corner of the shift
# mode where the stage has loaded it), area and utilization, with the parasitics that the stage has
# at hand. The router's counts are added where the stage has them.
proc slack_figures {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $total [llength $paths]
}

proc write_figures {stage args} {
    set file [open [file join $::env(FIGURES_DIR) $stage.txt] w]
    puts $file "stage $stage"
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        lassign [slack_figures $scene max] worst total count
        puts $file [format "setup_%s  WNS %.3f ns  TNS %.2f ns  failing %d" $scene $worst $total $count]
        lassign [slack_figures $scene min] worst total count
        puts $file [format "hold_%s   WNS %.3f ns  TNS %.2f ns  failing %d" $scene $worst $total $count]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE" && ![string match *tap* [$master getName]] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($dbu * $dbu)}]
    puts $file [format "cells %d  cell_area %.0f um2  macro_area %.0f um2  utilization %.1f %%" $count $cells $macros [expr {100 * ($cells + $macros) / $core}]]
    foreach {name value} $args {
        puts $file "$name $value"
    }
    close $file
}
