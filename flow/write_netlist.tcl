# The netlist for the equivalence check leaves out the taps and the scan outputs, which the RTL
# ties to 0 and the chains now drive.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST)
