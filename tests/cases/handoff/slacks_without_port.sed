# expect: port rec_tready is missing from the hand-off slacks
# edits: func_ff_n40C_1v95_handoff.tsv
/\trec_tready\(\t\|$\)/d
