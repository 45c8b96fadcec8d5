# expect: forks or breaks after spare_
# The flops behind the stitched spares lose their scan data, so each chain ends at its spare
s/\.SCD(eco_r1_q_[A-Za-z0-9_]*)/.SCD(1'b0)/
