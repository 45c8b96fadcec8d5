# expect: spares take
# Logic cells shrunk to fill, which raises the spares' share above its range
s/^\(    - _[0-9]*_\) sky130_fd_sc_hd__fa_[124] /\1 sky130_fd_sc_hd__fill_1 /
