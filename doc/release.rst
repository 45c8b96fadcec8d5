.. ===========================================================================
.. release.rst    release 1.0 of the dwell tracker
.. ===========================================================================

===============================
Dwell tracker release 1.0
===============================

1 Release
=========

Release 1.0 of ``dwelltrack`` is commit 81abfc2. Release run r7
(runs/r7_release.rst) built it from a clean checkout with ``make signoff``,
which ended in SIGNOFF PASS in the ``func`` and ``shift`` modes with every
project check passing, and then ran ``signoff run signoff/dwelltrack.toml
--release``, which also ended in SIGNOFF PASS with nothing open. The layout
is the one of run r6, bit for bit.

2 Views
=======

``make handoff`` writes the views into build/handoff/. Their use by a chip
top is described in the integration notes. The files that r7 built are
listed below with their SHA-256 checksums. The GDS, the SPEF files, the
trunk reports and the power report carry the time at which they were
written, so a rebuild gives them other checksums with the same content.

.. include:: release_views.rst

3 Open items
============

Nothing of the sign-off is open. The weaknesses that stay are listed in the
README, and the SRAM timing and power are estimates from typical-only views.
