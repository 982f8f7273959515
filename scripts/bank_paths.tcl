source [file join [file dirname [info script]] arrivals.tcl]

puts "bank paths: [load_layout]"

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# For each delay bank: the read data of port 1 into the engine's registers, the read address and
# chip select of port 1, and the write port 0, each with its worst setup and hold slack.
puts [format "%-36s %-13s %8s %8s  %s" bank path setup hold "worst setup path"]
foreach k {0 1 2 3} {
    foreach side {even odd} {
        set macro "g_engine\[$k\].u_engine.u_bank_$side.u_macro"
        set groups [list \
            "read data" [list -through [get_pins $macro/dout1*]] \
            "read address" [list -to [get_pins [list $macro/addr1* $macro/csb1]]] \
            "write port" [list -to [get_pins [list $macro/addr0* $macro/din0* $macro/wmask0* $macro/web0 $macro/csb0]]]]
        foreach {name selection} $groups {
            set setup [worst max {*}$selection]
            set hold [worst min {*}$selection]
            puts [format "%-36s %-13s %8s %8s  %s -> %s" $macro $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $setup 2]]
        }
    }
}
