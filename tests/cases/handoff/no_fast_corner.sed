# expect: shift_ff_n40C_1v95_handoff.tsv is missing
# removes: shift_ff_n40C_1v95_handoff.tsv
