# expect: every output of an unused spare open
# An unused inverter whose output joins its island's high tie
s/^\(    - spare_00_one ( spare_00_tie HI )\)/\1 ( spare_00_inv Y )/
