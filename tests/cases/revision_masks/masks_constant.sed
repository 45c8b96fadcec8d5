# expect: viol_flag is 1, expected 0
# The spare flops of the masks take a constant 0, so no mask is ever set
/^ sky130_fd_sc_hd__sdf[a-z]*_[0-9] spare_[0-9]*_dff (\.D(/{N;s/(\.D([^)]*)\(,\n *\.Q(eco_r1_q_u_tracker_viol_mask_\)/(.D(1'b0)\1/}
