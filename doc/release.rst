.. ===========================================================================
.. release.rst    releases of the dwell tracker
.. ===========================================================================

===========================
Dwell tracker releases
===========================

1 Building a release
====================

Every release builds from its own commit, with its own RTL, in a folder of
its own, for example for release 1.2's compact outline:

::

    mkdir rel12 && git archive 43e5695 | tar -x -C rel12
    make -C rel12 signoff OUTLINE=compact

The commits are 43e5695 (1.2), 200ecdc (1.1) and 81abfc2 (1.0). Releases
1.1 and 1.2 keep release 1.0's layout of the default outline. Metal revision
1 (specification, section 15) is not released: its layout of release 1.0's
outline passes sign-off, but its metal-only ECO of the compact outline does
not yet pass the ECO stage (runs, E1), so neither outline has a release 1.3.

2 Release 1.2
=============

Release 1.2 of ``dwelltrack`` is commit 43e5695. It gives the compact
outline a base of spare cells for metal-only ECOs (specification, section
14): 78 islands of nine spare functions and a tie cell, inside release
1.1's outline, pins and grid, with a scripted metal-only ECO stage and a
layer-by-layer comparison of a patched GDS. Release 1.0's outline stays as
released and is still the default.

Release run r10 (runs/r10_release.rst) built it from a clean checkout
beside the lock. ``make signoff`` rebuilt release 1.0's layout equal to run
r7's final DEF and ended in SIGNOFF PASS in the ``func`` and ``shift``
modes with every project and hand-off check passing. ``make signoff
OUTLINE=compact`` did the same for the compact outline with spares, whose
frozen check found the outline, pins and pin order equal to release 1.1's
compact layout, rebuilt in the run from its commit. The release bars
(``make release OUTLINE=compact`` and ``make release``) then ended in
SIGNOFF PASS with nothing open. The lock check passed in every run.

The compact hand-off of release 1.2 holds the views of release 1.1 and the
spare list ``dwelltrack_spares.txt``. The 23 files that r10 built in the
clean checkout equal those built from the same layout in another checkout
(run c6). The LEF abstract keeps the size, pins and pin order of release
1.1, but the block is routed anew around the spares, so the antenna figures
of its pins and a few obstruction slivers at the pins of the east edge
differ from release 1.1's: a chip reads the LEF of release 1.2 once. The
views of release 1.0's outline equal those listed under release 1.1 below,
byte for byte.

The files of the compact outline that r10 built are listed below with
their SHA-256 checksums.

.. include:: release_views_compact_12.rst

3 Release 1.1
=============

Release 1.1 of ``dwelltrack`` is commit 200ecdc. It adds the compact outline
(specification, section 13), a second layout of release 1.0's netlist in a
2,487.22 x 1,509.60 um die (3.755 mm2) for a chip row of four instances,
and keeps release 1.0's outline as the default.

Release run r9 (runs/r9_release.rst) built it from a clean checkout beside
the lock. ``make signoff`` rebuilt release 1.0's layout equal to run r7's
final DEF and ended in SIGNOFF PASS in the ``func`` and ``shift`` modes with
every project and hand-off check passing. ``make signoff OUTLINE=compact``
did the same for the compact outline. The release bars of the sign-off
command (``make release OUTLINE=compact`` and ``make release``) then ended
in SIGNOFF PASS with nothing open for both outlines. The lock check passed
in every run.

2.1 Views
---------

``make handoff`` writes the views of release 1.0's outline into
build/handoff/, and ``make handoff OUTLINE=compact`` those of the compact
outline into build/handoff_compact/, under the same names. Their use by a
chip top is described in the integration notes. The GDS is written without
time stamps, the SPEF with an empty date, and the trunk and power reports
without file times or build folders, so a rebuild of the same layout gives
the same bytes: the 44 files that r9 built in a clean checkout equal
those built from the same layouts in another checkout (the compact views
of run r8, and release 1.0's views rebuilt there by the same scripts).

For release 1.0's outline, the LEF, the netlist, every Liberty view and
every SDC equal those of release 1.0 (run r7). The GDS, the SPEF files and
the reports differ from r7's only in the times and paths that are no longer
written, since the layout is the same.

The files of release 1.0's outline that r9 built are listed below with
their SHA-256 checksums.

.. include:: release_views.rst

The files of the compact outline that r9 built are listed below.

.. include:: release_views_compact.rst

4 Release 1.0
=============

Release 1.0 is commit 81abfc2, built by release run r7
(runs/r7_release.rst). Its views were those of release 1.0's outline above,
with the GDS, SPEF and reports carrying their write times; the release note
of that commit lists their checksums.

5 Open items
============

Nothing of the sign-off of the released layouts is open. Metal revision 1's
metal-only ECO of the compact outline is listed as pending (tb/pending)
with its figures. The weaknesses that stay are listed in the README, and
the SRAM timing and power are estimates from typical-only views.
