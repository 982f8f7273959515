set block [ord::get_db_block]
if {$block eq "NULL"} {
    read_db $::env(AREA_DATABASE)
    set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]

# instances
set table [open $::env(AREA_TABLE).part w]
puts $table "instance\tcell\ttype\tstatus\tarea_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] \
        [$inst getPlacementStatus] [format %.4f $area]] \t]
}
close $table
file rename -force $::env(AREA_TABLE).part $::env(AREA_TABLE)

# connections
# Written only where asked, for the clock network of the layout that power was computed on.
if {[info exists ::env(AREA_PINS)] && $::env(AREA_PINS) ne ""} {
    set pins [open $::env(AREA_PINS).part w]
    puts $pins "instance\tpin\tdirection\tnet"
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            puts $pins [join [list [string map {\\ {}} [$inst getName]] [[$term getMTerm] getName] \
                [[$term getMTerm] getIoType] [string map {\\ {}} [$net getName]]] \t]
        }
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $pins [join [list PORT [$port getName] [$port getIoType] [string map {\\ {}} [$net getName]]] \t]
        }
    }
    close $pins
    file rename -force $::env(AREA_PINS).part $::env(AREA_PINS)
}
