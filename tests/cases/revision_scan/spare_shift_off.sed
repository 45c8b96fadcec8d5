# expect: wrong and
# The spare flops hold scan enable low, so a stitched one captures its data input in shift
/^ sky130_fd_sc_hd__sdf[a-z]*_[0-9] spare_[0-9]*_dff (/,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
