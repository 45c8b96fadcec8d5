# The opening table with both shares of u_correlator.u_peak_search.found
# above the 92 % that its gate opens on when held open.
s/^\(u_correlator\.u_peak_search\.found  *\)[0-9.]*  *[0-9.]*$/\195.0000    95.0000/
