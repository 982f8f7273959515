# Synthesis leaves its cell type on every register name (count[3]$_DFFE_PP0P_). The hand-off names
# end in _reg instead (count_reg[3]), as chip teams read them. Names keep the database's escaped
# brackets, so the netlist writes them as escaped identifiers.
proc rename_registers {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(.*?)((?:\\\[[0-9]+\\\])*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $name -> base index]} {
            continue
        }
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set new "${base}_reg$index"
        if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
            utl::error FLW 960 "register $name can't become $new, which is taken"
        }
        $inst rename $new
        incr renamed
    }
    if {!$renamed} {
        utl::error FLW 961 "no register carries a name from synthesis"
    }
    utl::info FLW 962 "$renamed registers renamed"
}

# A written file starts with a line that names the make target, in place of the writer's own.
proc retitle {written path title} {
    set in [open $written]
    set first [gets $in]
    set out [open $path w]
    puts $out $title
    if {![string match *generated-by* $first]} {
        puts $out $first
    }
    fcopy $in $out
    close $in
    close $out
    file delete $written
}

# The worst recovery and removal of each reset port against each edge of each clock, from the
# timer's own checks, with the reset released at that edge at the driver of the port. A recovery
# slack S then makes a recovery of one period less S, and a removal slack S a removal of -S, both
# counted from the driver; the arrival at the port gives them from the pin. Setup and hold at data
# pins from the same ports are written too, so that the model's own arcs can be told apart. Given
# clock slews, the checks are repeated with each slew at the clock ports.
# In test_mode the reset synchronizers are bypassed, so the exceptions that bound the resets like
# crossings are taken back, and the uncertainty is left to the chip, as in the model's own arcs.
proc reset_checks {names path {clock_slews {}}} {
    set resets [get_ports $names]
    unset_path_exceptions -from $resets
    unset_clock_uncertainty [all_clocks]
    set out [open $path w]
    puts $out [join {check port clock edge transition clock_slew period slack arrival endpoint} \t]
    set rows 0
    foreach slew [expr {[llength $clock_slews] ? $clock_slews : {{}}}] {
        foreach clock [all_clocks] {
            if {$slew ne ""} {
                set_input_transition $slew [get_property $clock sources]
            }
            set name [get_name $clock]
            set period [get_property $clock period]
            foreach edge {rise fall} {
                set launch [expr {$edge eq "fall" ? "-clock_fall" : ""}]
                set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "fall"}]]]
                set_input_delay 0 -clock $clock {*}$launch $resets
                foreach port $resets {
                    foreach transition {rise fall} {
                        foreach {delay group} [list max asynchronous min asynchronous max $name min $name] {
                            foreach end [find_timing_paths -${transition}_from $port -${edge}_to $clock -path_delay $delay \
                                    -path_group $group -group_path_count 1] {
                                set arrival [expr {[get_property [lindex [get_property $end points] 0] arrival] - $edge_time}]
                                puts $out [join [list [sta::PathEnd_check_role $end] [get_full_name $port] $name $edge $transition \
                                    $slew $period [get_property $end slack] $arrival [get_full_name [get_property $end endpoint]]] \t]
                                incr rows
                            }
                        }
                    }
                }
                unset_input_delay -clock $clock {*}$launch $resets
            }
        }
    }
    close $out
    utl::info FLW 963 "$rows reset checks written to $path"
}
