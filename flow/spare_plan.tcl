# The layout check compares the final layout with this list of spare cells: each one's place and
# ties, and a flop's clock, which it names by its clock gate or its clock port.
proc write_spare_plan {} {
    set plan [open [file join $::env(RESULTS_DIR) spare_cells.tsv] w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set fields [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$term getMTerm] getName]
            if {[string match spare_*_tie_* [$net getName]]} {
                lappend fields "$pin=[$net getName]"
                continue
            }
            set root [$net getName]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *clkp_* [[[$other getInst] getMaster] getName]]} {
                    set root [[$other getInst] getName]
                }
            }
            lappend fields "$pin@$root"
        }
        puts $plan [join $fields "\t"]
    }
    close $plan
}
