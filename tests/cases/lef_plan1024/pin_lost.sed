# expect: pin viol_flag missing
# A pin that has gone from the abstract
/^  PIN viol_flag$/,/^  END viol_flag$/d
