# The regions guide global placement alone. Repair, the clock tree and legalization place their
# cells freely.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# capture flops over their pins
source [file join [file dirname [info script]] capture_flops.tcl]

# spare flops far from their clock's registers
source [file join [file dirname [info script]] spare_flops.tcl]
