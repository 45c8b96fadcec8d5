# The planned share of release 1.4 for u_stat_timing.port0 cut to a third,
# below what the gate opens on while release 1.3's share still holds, so
# that only the second bound fails.
s/^\(u_stat_timing\.port0  *[0-9.]*  *\)[0-9.]*$/\10.9574/
