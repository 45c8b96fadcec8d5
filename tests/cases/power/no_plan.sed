# The opening table with no planned share of release 1.4 for an SRAM port
# that has a fine gate.
s/^\(u_stat_timing\.port0  *[0-9.]*  *\)[0-9.]*$/\1-/
