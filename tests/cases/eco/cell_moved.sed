# expect: components differ
# A cell that a metal-only patch moved
s/^\(    - spare_00_inv sky130_fd_sc_hd__inv_2 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100280 1400000 )/
