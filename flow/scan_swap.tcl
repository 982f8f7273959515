# Every flop becomes its mux-D scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp) under its own name,
# with its scan enable on scan_en. The scan data pins are joined when the chains are stitched
# after the first global placement. The twins have more pins than the flops, so each flop is
# replaced by a new instance rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind size]} {
        continue
    }
    set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_$size"]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "no scan twin for [$flop getName] ([$master getName])"
    }
    set name [$flop getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    incr swapped
}
utl::info FLW 912 "$swapped flops replaced by scan flops"
