# expect: pin smp_tvalid on the east edge, reference west
# A sample pin moved to the east edge at the same height
/^  PIN smp_tvalid$/,/^  END smp_tvalid$/s/RECT  0 965.79 0.8 966.09/RECT  2741.26 965.79 2742.06 966.09/
