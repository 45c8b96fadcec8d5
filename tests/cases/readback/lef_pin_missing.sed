# view: lef
# expect: Liberty pin viol_flag is not in the LEF
/^  PIN viol_flag$/,/^  END viol_flag$/d
