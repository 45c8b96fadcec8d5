# expect: each island holds one
# A repeater spare of the wrong cell
0,/^\(    - spare_[0-9]*_rep\) sky130_fd_sc_hd__buf_8 /s//\1 sky130_fd_sc_hd__buf_2 /
