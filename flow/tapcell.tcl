# Rows are cut 2 um clear of the macros, and taps follow every 14 um so that no cell lies over
# 15 um from one.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2

# The end strips beside the outer macros are kept free of cells, so their taps serve nothing and
# would stand under the strips' blockages.
set block [ord::get_db_block]
set strips [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
}]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
        continue
    }
    set box [$inst getBBox]
    foreach strip $strips {
        if {[$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]
            && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
utl::info FLW 931 "removed $removed taps from the end strips"

# spare cells
source [file join [file dirname [info script]] spare_cells.tcl]
