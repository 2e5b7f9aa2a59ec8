/^ *- spare_g00_dff_0 /s/( \([0-9]*\) /( 1\1 /
/^ *- spare_g01_xor2_0 /d
s/ ( spare_g02_nand2_1 A )//
