# The classes without the row of u_tracker.fg_peak
/^u_tracker\.fg_peak /d
