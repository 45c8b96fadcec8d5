# expect: every spare input tied
# A spare input that has come off its tie net
s/ ( spare_00_nand2 A )//
