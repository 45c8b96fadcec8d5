# expect: every spare output is open
# A spare output that drives a load of its island
s/^\(    - spare_00_one ( spare_00_tie HI )\)/\1 ( spare_00_inv Y )/
