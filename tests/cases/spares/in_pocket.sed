# expect: no spare in a macro halo or blocked pocket
# A spare moved into the blocked pocket west of the north row
s/^\(    - spare_00_inv sky130_fd_sc_hd__inv_2 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100280 1400000 )/
