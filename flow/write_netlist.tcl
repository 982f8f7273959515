# The netlist for the equivalence check leaves out the scan outputs, which the RTL ties to 0 and
# the chains now drive, and the cells without logic (taps, fill and antenna diodes).
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
set no_logic {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend no_logic [$master getName]
        }
    }
}
write_verilog -remove_cells $no_logic $::env(NETLIST)
