# expect: each island holds one
# A repeater spare of the wrong cell
s/^\(    - spare_27_rep\) sky130_fd_sc_hd__buf_8 /\1 sky130_fd_sc_hd__buf_2 /
