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

The commits are e96fbe9 (1.9), 6cc0d5b (1.8), ab98d32 (1.7), 991ccca (1.6), 8b1d22f (1.5), ceeb2c6 (1.4), e248c08 (1.3), 43e5695 (1.2),
200ecdc (1.1) and 81abfc2 (1.0). The 100 MHz grade of releases 1.5 to
1.9 builds with ``make signoff GRADE=100``, and the 1,024-slot derivative
of releases 1.6 to 1.9 with ``make signoff PLAN=1024``. Releases 1.1 and 1.2 keep release 1.0's layout of the default
outline. The metal-only patch of release 1.3 is built by ``make revision-1``
from release 1.2's compact layout, which the make rule rebuilds from its
commit; from release 1.4's checkout it takes its netlist from release 1.3's
RTL, synthesized in release 1.3's own tree, and gives the same layout.

2 Release 1.9
=============

Release 1.9 of ``dwelltrack`` is commit e96fbe9. It mends two faults that
lost records where frame syncs come up to 16 cycles early, in every level
(design review results, section 13): the tracker's queue of three contexts
overflowed when syncs brought dwells 16 cycles closer than the minimum
spacing at the edge of the offset range, and in one-slot frames two syncs
between the fetches of two monitored slots moved the second up to 32
cycles closer without the tracker seeing it moved, so its window was given
up. The tracker holds four contexts, a monitored slot that syncs moved 17
to 32 cycles closer than the plan is handed exactly 16 cycles closer, and
the epoch flips exactly when a handed slot is closer than the plan
(specification, sections 5.3 and 6.3). Each fault has a case of the bench
that fails on release 1.8's RTL of every level. The ECO stage gives cells
with slow edges on failing paths the next drive while setup fails, and the
compact outline bounds a fine gate's own leaves to 280 um and keeps logic
out of the SRAM halos (run record R25 Release 1.9).

All four levels were laid out anew in release runs r25 (release 1.0's
outline), r26 (the grade) and r27 (the derivative) at d89be2d and r25c
(the compact outline) at the release commit, which changes only the
placement of outlines with spare islands; the other three levels' final
DEFs rebuilt with the release commit's RTL, constraints and layout scripts
equal theirs (run record R25 Release 1.9). Every level ended in SIGNOFF
PASS in ``func`` and ``shift`` with every project and hand-off check
passing, and in SIGNOFF PASS under the release bars. The views of each
level are listed below with their SHA-256 checksums, as ``make handoff``
writes them: release 1.0's outline (build/handoff/, run r25), the compact
outline (build/handoff_compact/, run r25c), the 100 MHz grade
(build/handoff_100/, run r26) and the derivative (build/handoff_plan1024/,
run r27).

.. include:: release_views_19.rst

.. include:: release_views_compact_19.rst

.. include:: release_views_100_19.rst

.. include:: release_views_plan1024_19.rst

3 Release 1.8
=============

Release 1.8 of ``dwelltrack`` is commit 6cc0d5b. It mends three faults that
lost records or frame counts on input that the specification allows, in
every level (design review results, section 12): the fourth dwell after a
dwell at the edge of the offset range took that dwell's payload slot, the
tracker's queue of two contexts dropped a third waiting slot, and a frame
sync in frames shorter than the lead plus its lateness was credited to a
later frame. The meter has four payload slots and the comparator four wait
entries, the tracker holds three contexts, and the sequencer credits a sync
to whichever of the four frames before the frame fetched last starts
within 16 cycles of it; a frame must last at least 33 cycles
(specification, sections 5.3, 6.3 and 7.3). Each fault has a case of the
bench that fails on release 1.7's RTL of every level. The clock trunk of
every level has hubless clk_smp taps with trunk cells sized for 0.30 ns,
and the rules of its fine gates' branches and leaves changed with the
netlist (run record R22 Release 1.8).

All four levels were laid out anew and built at the release commit in
release runs r22 (release 1.0's outline), r22c (the compact outline), r23
(the grade) and r24 (the derivative). Every level ended in SIGNOFF PASS in
``func`` and ``shift`` with every project and hand-off check passing, and
in SIGNOFF PASS under the release bars. The views of each level are listed
below with their SHA-256 checksums, as ``make handoff`` writes them:
release 1.0's outline (build/handoff/, run r22), the compact outline
(build/handoff_compact/, run r22c), the 100 MHz grade (build/handoff_100/,
run r23) and the derivative (build/handoff_plan1024/, run r24).

.. include:: release_views_18.rst

.. include:: release_views_compact_18.rst

.. include:: release_views_100_18.rst

.. include:: release_views_plan1024_18.rst

4 Release 1.7
=============

Release 1.7 of ``dwelltrack`` is commit ab98d32. It mends five faults that
lost or corrupted records on input that the specification allows, in every
level (design review results, section 11): a dwell whose payload ended
after the next dwell's search result, an on-time frame sync credited to
the frame after next, payload ends that passed before the search ended,
the second of two dwells at the minimum spacing after an early sync, and
the header energy of 16- and 17-cycle slots found late. Three dwells now
wait for their payload ends and records leave in dwell order; a sync within
16 cycles of the predicted start of the frame before is credited to that
frame; a payload slot follows the running peak; a dwell that a sync moved
closer to the dwell before it opens late with exact results, and any other
late window is given up and counted in DROPS; and g_fe closes after the
later of the payload end and the search end (specification, sections 5.3,
6.3 and 7.3; interface description, section 2). The trunk report holds
every clock bound that the specification states as held. Each fault has a
case of the bench that fails on release 1.6's RTL of every level.

All four levels were laid out anew and built in release runs r19 (release
1.0's outline), r20 (the grade) and r21 (the derivative) at b48ee63 and
r19c (the compact outline) at the release commit, with only the compact
outline's trunk settings, documents and bench notes changed in between; the
other three levels' final DEFs rebuilt at ab98d32 equal theirs (run record
R19 Release 1.7). Every level ended in SIGNOFF PASS in ``func`` and
``shift`` with every project and hand-off check passing, and release 1.0's
outline, the compact outline, the grade and the derivative in SIGNOFF PASS
under the release bars. The views of each level are listed below with
their SHA-256 checksums, as ``make handoff`` writes them: release 1.0's
outline (build/handoff/, run r19), the compact outline
(build/handoff_compact/, run r19c), the 100 MHz grade (build/handoff_100/,
run r20) and the derivative (build/handoff_plan1024/, run r21).

.. include:: release_views_17.rst

.. include:: release_views_compact_17.rst

.. include:: release_views_100_17.rst

.. include:: release_views_plan1024_17.rst

5 Release 1.6
=============

Release 1.6 of ``dwelltrack`` is commit 991ccca. It adds the derivative
``dwelltrack_plan1024`` (specification, section 17; interface description,
section 6), built with ``make signoff PLAN=1024``, whose hop plans hold up
to 1,024 slots in two 2 kbyte SRAMs each, nine SRAMs in all, in an outline
of 3,432.52 x 1,852.32 um with release 1.4's pins by name, order and edge.

Release 1.6 corrects the frame sync in the cycle of a take in every level
(specification, section 5.3). In releases 1.0 to 1.5 a sync event in the
cycle of a take reached the origin a cycle after the fetch of the next
slot, so that slot kept the old origin, and when the take ended the frame
the fold into the new frame's origin was lost, so the new frame's slots
from slot 1 on started from the sync's counter value. A host whose frame
syncs keep within a few cycles of the planned frame start, as section 5.3
expects, meets this only when a take falls in the sync's cycle. The
tracking run of the testbench places a sync event in each cycle from 3
before to 6 after a take of a monitored slot, of an unmonitored slot and of
the slot that ends a frame, and fails on release 1.5's RTL at its first
take-cycle trial with a loop error of 20 samples. The 512-slot levels are
laid out and signed off again with every target of release 1.5 met.
Metal revision 1 keeps release 1.3's RTL and so the fault: its patch and
patched layout rebuild unchanged, and its sign-off now fails the tracking
run's take-cycle trial.

Release runs r17 (at 4cce211, both 80 MHz levels, drill E2 and revision 1)
and r18 (at c88f610, the grade and the derivative, with only a mutant of the
derivative's list and its power report's idle rule changed up to the
release commit, whose power report r18 ran again) built the four levels
from clean checkouts beside the lock (run record R17 Release 1.6). The
80 MHz levels' final DEFs rebuilt at 1e83688 equal r17's. Every level ended
in SIGNOFF PASS in ``func`` and ``shift`` with every project and hand-off
check passing, and in SIGNOFF PASS under the release bars. The views of
each level are listed below with their SHA-256 checksums, as ``make
handoff`` writes them: release 1.0's outline (build/handoff/, run r17),
the compact outline (build/handoff_compact/, run r17), the 100 MHz grade
(build/handoff_100/, run r18) and the derivative (build/handoff_plan1024/,
run r18).

.. include:: release_views_16.rst

.. include:: release_views_compact_16.rst

.. include:: release_views_100_16.rst

.. include:: release_views_plan1024_16.rst

6 Release 1.5
=============

Release 1.5 of ``dwelltrack`` is commit 8b1d22f. It adds the 100 MHz grade,
the level ``dwelltrack_100``: clk_smp at 10 ns (400 MS/s) in release 1.0's
outline with release 1.4's pins and pin order, its function, register map
and ID, and every output on the same clk_smp cycle as at 80 MHz
(specification, section 16). It keeps both 80 MHz levels byte for byte as
release 1.4 laid them out, and changes the metal-only patch script so that
drill E2 passes on the compact spare base (run record E3). Release runs
r15 (at 96c8c4e) and r16 (at 8b1d22f) built the three levels from clean
checkouts beside the lock (run record R15 Release 1.5): every level ended
in SIGNOFF PASS in ``func`` and ``shift`` with every project and hand-off
check passing, and in SIGNOFF PASS under the release bars. The grade's
full-load energy per sample is 103.8 % of release 1.4's.

The 80 MHz levels' views are those of release 1.4, listed there. The
grade's views, written by ``make handoff GRADE=100`` into
build/handoff_100/, are listed below with their SHA-256 checksums. Its LEF
keeps the outline and pins of release 1.4's LEF of release 1.0's outline.

.. include:: release_views_100_15.rst

7 Release 1.4
=============

Release 1.4 of ``dwelltrack`` is commit ceeb2c6, a power recovery of
revision 1 in both outlines with the function unchanged (ID 0x4457_0101,
specification, section 12): fine-grain clock gates on 1,206 flops of the
control units, a ring of 19 gated entries in place of the meter's sample
line, SRAM ports clocked only on access cycles, smaller leaves and trunk
cells, and downsizing after routing. Release run r14 (run record R14
Release 1.4, second release run) built both outlines from a clean checkout
beside the lock: ``make signoff`` and ``make signoff OUTLINE=compact`` ended
in SIGNOFF PASS in the ``func`` and ``shift`` modes with every project and
hand-off check passing, and the release bars of both outlines (``make
release``) ended in SIGNOFF PASS with nothing open. Full-load
standard-cell power is 80.1 % and 80.5 % of release 1.3's (``make
power-report``).

The first release run, r13 (run record R13 Release 1.4), at a70e951, built
the same layouts byte for byte and the same views, but its hand-off SDC
check failed in the compact outline, at ``rec_tready`` by 37.7 ps. The
check had timed the hand-off constraints in the layout tool, whose timer
speeds up a min-path cell whose inputs switch together, and the project's
constraints in OpenROAD. Commit ceeb2c6 times both in OpenROAD, and the
check passes within 0.4 and 0.5 ps.

The views of both outlines are new. The compact LEF keeps release 1.2's
outline and pins. The files that r14 built are listed below with their
SHA-256 checksums: release 1.0's outline,

.. include:: release_views_14.rst

and the compact outline.

.. include:: release_views_compact_14.rst

Metal revision 1 of release 1.2's compact chips stays release 1.3's
deliverable, with the views listed under release 1.3.

8 Release 1.3
=============

Release 1.3 of ``dwelltrack`` is commit e248c08. It carries metal
revision 1, the violation masks of LOOP with ID 0x4457_0101 (specification,
section 15), in three layouts:

* release 1.0's outline, laid out anew (``make signoff``);
* the compact outline, laid out anew on the revised spare base with
  repeater spares beside the control registers (``make signoff
  OUTLINE=compact``; specification, section 14.7), whose outline, pins and
  pin order equal release 1.2's and whose LEF has release 1.2's outline and
  pins;
* release 1.2's compact layout with a metal-only patch through its spares
  (``make revision-1`` and ``make revision-1-signoff``), which remakes mcon
  to met3 only and keeps release 1.2's LEF byte for byte.

Release run r12 (run record R12 Release 1.3) built all three from a clean checkout
beside the lock. ``make signoff`` and ``make signoff
OUTLINE=compact`` ended in SIGNOFF PASS in the ``func`` and ``shift``
modes with every project and hand-off check passing, the compact run with
its frozen check against release 1.2's compact layout (rebuilt in the run
from its commit) and its LEF check against release 1.2's LEF. ``make
revision-1`` applied the patch with no miss, the mask comparison found
only mcon to met3 changed, the patched abstract equalled release 1.2's LEF,
and ``make revision-1-signoff`` ended in SIGNOFF PASS with its frozen check
holding base layers, met4 to met5, pins and outline. The masks run on the
patched netlist, the scan shift through every chain with the stitched spare
flops, the used-spare check, the trunk report, and the hand-off checks of
the patch's views passed. The release bars (``make release`` and ``make
release OUTLINE=compact``) ended in SIGNOFF PASS with nothing open. The
lock check passed in every run. Drill E2 showed the revised spare base
carrying the same patch.

The views of release 1.0's outline are new, the LEF abstract too, since
the netlist changed. The compact outline's views are new too; its LEF keeps
release 1.2's outline and pins, and its pin antenna figures and some met3
obstructions differ. The metal-only patch's views replace release 1.2's
GDS, netlist, SPEF, Liberty and SDCs, and its LEF is release 1.2's byte for
byte. The files that r12 built are listed below with their SHA-256
checksums: release 1.0's outline,

.. include:: release_views_13.rst

the compact outline,

.. include:: release_views_compact_13.rst

and the metal-only patch of release 1.2's compact layout (with its
README.txt, which is not listed).

.. include:: release_views_revision_1_13.rst

9 Release 1.2
=============

Release 1.2 of ``dwelltrack`` is commit 43e5695. It gives the compact
outline a base of spare cells for metal-only ECOs (specification, section
14): 78 islands of nine spare functions and a tie cell, inside release
1.1's outline, pins and grid, with a scripted metal-only ECO stage and a
layer-by-layer comparison of a patched GDS. Release 1.0's outline stays as
released and is still the default.

Release run r10 (run record R10 Release 1.2) built it from a clean checkout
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

10 Release 1.1
==============

Release 1.1 of ``dwelltrack`` is commit 200ecdc. It adds the compact outline
(specification, section 13), a second layout of release 1.0's netlist in a
2,487.22 x 1,509.60 um die (3.755 mm2) for a chip row of four instances,
and keeps release 1.0's outline as the default.

Release run r9 (run record R9 Release 1.1) built it from a clean checkout beside
the lock. ``make signoff`` rebuilt release 1.0's layout equal to run r7's
final DEF and ended in SIGNOFF PASS in the ``func`` and ``shift`` modes with
every project and hand-off check passing. ``make signoff OUTLINE=compact``
did the same for the compact outline. The release bars of the sign-off
command (``make release OUTLINE=compact`` and ``make release``) then ended
in SIGNOFF PASS with nothing open for both outlines. The lock check passed
in every run.

9.1 Views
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

11 Release 1.0
==============

Release 1.0 is commit 81abfc2, built by release run r7
(run record R7 Release 1.0). Its views were those of release 1.0's outline above,
with the GDS, SPEF and reports carrying their write times; the release note
of that commit lists their checksums.

12 Open items
=============

Nothing of the sign-off of the released layouts is open, and the pending
list is empty. The weaknesses that stay are listed in the README, and the
SRAM timing and power are estimates from typical-only views.
