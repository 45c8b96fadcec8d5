# file: rtl/correlator.sv
# The correlator's group stage gate held open, as if its enable were tied
# high. It then opens on every edge of its regional gate, within release
# 1.3's share but over its own planned share.
/^ *fine_gate fg_group (/,/);/s/\(\.enable *\)(group_open)/\1(1'b1)/
