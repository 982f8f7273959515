# A copy of the placed design with one spare flop's clock on its cluster's tie-low net
read_db $::env(DATABASE)
set block [ord::get_db_block]
set flop [$block findInst spare_00_sdfrtp_1]
set clock [$flop findITerm CLK]
if {[$clock getNet] eq "NULL" || [string match spare_* [[$clock getNet] getName]]} {
    utl::error FLW 966 "spare_00_sdfrtp_1/CLK is not on a clock net"
}
set tie [$block findNet spare_00_tie_low]
$tie setDoNotTouch 0
$clock disconnect
$clock connect $tie
write_db $::env(OUTPUT)
