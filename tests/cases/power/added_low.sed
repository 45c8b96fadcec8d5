# The planned share of release 1.8 for the end of payload slot 0 cut below
# what its gate opens on, less the tolerance, so that the planned bound of
# a gate added after release 1.4 fails with its release named.
s/^\(u_meter\.g_slot\[0\]\.end  *[0-9.]*  *\)[0-9.]*$/\11.0000/
