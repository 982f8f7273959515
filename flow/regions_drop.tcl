# The regions guide global placement alone. Repair, the clock tree and legalization place their
# cells freely.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
