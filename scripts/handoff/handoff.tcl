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
