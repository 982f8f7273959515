# Sourced by spare_trial.tcl within its incremental routing, after the inverter pair, so it only
# adds the nets that it changes to the list to be routed again.
set minimum_loads 4

proc wire_words {net} {
    set wire [$net getWire]
    set words {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
}

proc manhattan {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# A register's data loads leave out the scan input of the next flop on its chain, which stays on
# the register, so that the chains keep their order.
proc data_loads {register} {
    set loads {}
    foreach pin [[[$register findITerm Q] getNet] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {SCD SCE}} {
            lappend loads $pin
        }
    }
    return $loads
}

# register and spare flop
# Only a register of the spare's own leaf qualifies, so the spare's clock wire stays as it is.
# The sdfrtp spare copies a register with reset, the sdfxtp spare one without. Set flops and the
# register of the inverter pair are left out.
set best {}
foreach flop [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_(sdf[rx]tp)_1$} [$flop getName] -> flop_cluster kind]} {
        continue
    }
    if {[[[$flop findITerm D] getNet] getName] ne "${flop_cluster}_tie_low"} {
        continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    foreach pin [$leaf getITerms] {
        set candidate [$pin getInst]
        if {$candidate eq $register || [string match spare_* [$candidate getName]]} {
            continue
        }
        if {![regexp "^sky130_fd_sc_hd__${kind}_\[0-9\]+\$" [[$candidate getMaster] getName]]} {
            continue
        }
        set loads [llength [data_loads $candidate]]
        if {$loads < $minimum_loads} {
            continue
        }
        set distance [manhattan $flop $candidate]
        if {![llength $best] || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $loads > [lindex $best 1])} {
            set best [list $distance $loads $candidate $flop $kind $flop_cluster]
        }
    }
}
if {![llength $best]} {
    utl::error FLW 992 "no register with $minimum_loads data loads shares a leaf with a free spare flop"
}
lassign $best distance - original clone kind clone_cluster
set leaf [[$clone findITerm CLK] getNet]
set original_data [[$original findITerm D] getNet]
set original_output [[$original findITerm Q] getNet]
utl::info FLW 993 [format "register %s (%s), spare flop %s %.1f um away, leaf %s" [$original getName] \
    [[$original getMaster] getName] [$clone getName] [expr {$distance / 1000.0}] [$leaf getName]]

# loads to move
# The half of the data loads that gain most from the clone's place goes to it.
set ranked {}
foreach pin [data_loads $original] {
    lappend ranked [list [expr {[manhattan [$pin getInst] $clone] - [manhattan [$pin getInst] $original]}] $pin]
}
set ranked [lsort -integer -index 0 $ranked]
set moved [lmap entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] { lindex $entry 1 }]

# clock wire before
set leaf_words [wire_words $leaf]
utl::info FLW 994 "leaf [$leaf getName] before: [llength [$leaf getITerms]] pins, wire of [expr {[llength $leaf_words] / 2}] words, [[$leaf getWire] getLength] dbu"

# reconnection
# The tie nets are dont_touch. D and RESET_B leave them, and SCD and SCE stay tied low, so the
# clone is on no chain and loads D in every mode.
set ties [lmap side {low high} { $block findNet ${clone_cluster}_tie_$side }]
foreach net $ties {
    $net setDoNotTouch 0
}
set clone_output [odb::dbNet_create $block [$clone getName]_out]
[$clone findITerm D] disconnect
[$clone findITerm D] connect $original_data
set changed [list $original_data $original_output $clone_output [lindex $ties 0]]
if {$kind eq "sdfrtp"} {
    set reset [[$original findITerm RESET_B] getNet]
    [$clone findITerm RESET_B] disconnect
    [$clone findITerm RESET_B] connect $reset
    lappend changed $reset [lindex $ties 1]
}
[$clone findITerm Q] connect $clone_output
foreach pin $moved {
    utl::info FLW 995 "[[$pin getInst] getName]/[[$pin getMTerm] getName] moves to [$clone_output getName]"
    $pin disconnect
    $pin connect $clone_output
}
foreach net $ties {
    $net setDoNotTouch 1
}
lappend rerouted {*}$changed

# names for the checks that follow
set record [open [file join $::env(RESULTS_DIR) spare_flop.tsv] w]
puts $record "register\t[$original getName]"
puts $record "clone\t[$clone getName]"
puts $record "leaf\t[$leaf getName]"
puts $record "data\t[$original_data getName]"
puts $record "output\t[$original_output getName]"
puts $record "clone_output\t[$clone_output getName]"
foreach pin $moved {
    puts $record "moved\t[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
close $record
