# expect: unused spares on its island's tie
# An unused NAND input moved from its island's low tie to the high one
/^    - spare_00_zero /s/ ( spare_00_nand2 A )//
s/^\(    - spare_00_one ( spare_00_tie HI )\)/\1 ( spare_00_nand2 A )/
