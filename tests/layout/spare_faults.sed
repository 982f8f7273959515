/^ *- spare_01_nand2_2 /d
s/^\( *- spare_00_inv_2 [^ ]* + FIXED ( \)\([0-9]*\)/\11\2/
s/( spare_00_inv_4 A )/( spare_00_inv_4 Y )/
s/( spare_00_sdfrtp_1 CLK ) *//
s/^\( *- spare_00_tie_low \)/\1( spare_00_sdfrtp_1 CLK ) /
