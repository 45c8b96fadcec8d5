# expect: every input of a used spare has a single driver
# The patch repeaters are taken off their output nets, which keep their loads
/^    - eco_r1_spare_[0-9]*_buf /s/ ( spare_[0-9]*_buf X )//
