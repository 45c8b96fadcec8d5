.. ===========================================================================
.. design_review.rst    review findings on the plan and their fixes
.. ===========================================================================

=====================
Design review results
=====================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second round of cases was read from the plan and
the requirements alone. Each finding below names the case that fails, its
severity, the fix that the specification now carries, and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` argument.

2 First round
=============

The findings of the first round are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The frame sync was registered in the gated front end, so in idle every
       frame sync was lost and a requested swap never happened.
     - serious
     - Frame sync and tvalid registers are free-running beside the sequencer.
     - ``plan``: swap requested in idle frames, swap done and frame count read
       with no monitored slot.
   * - DR-2
     - The swap took effect at the frame sync, about 23 cycles after slot 0 of
       the new frame had been set up from the old plan.
     - serious
     - The swap takes effect at the sequencer's frame wrap (the fetch of slot
       0), and STATUS reports swap done.
     - ``plan``: swap to a plan whose slot 0 changes beam, with small offsets.
   * - DR-3
     - Regions opened only from targets held in g_track, which is shut in idle,
       so no slot was tracked after idle or a clk_smp reset.
     - serious
     - The sequencer's free-running lead compare opens g_track 96 cycles
       before every monitored slot. After ``rst_smp_n`` the register port
       restores the plan state.
     - ``workload`` (first slot after idle), ``reset_smp``.
   * - DR-4
     - Crossing toggles were reset per side, so a reset of one domain replayed
       or lost a log bank or copied reset values into the datapath.
     - serious
     - Handshakes are reset as pairs, toggles pass one more stage than the
       partner reset, held data has no reset, and each reset's outcome and
       minimum length (200 ns) are stated.
     - ``reset_smp``, ``reset_fab``, ``reset_cfg``, ``reset_min``.
   * - DR-5
     - The log bookkeeping sat in g_track, so a finished bank waited for the
       next monitored dwell.
     - serious
     - Bank ownership, fill count, toggles and drop count are free-running.
     - ``log``: a burst of dwells, then idle, and every record leaves.
   * - DR-6
     - The loop was updated on every peak, so noise peaks of unilluminated
       dwells walked the prediction out of the window.
     - serious
     - Detection threshold, a miss holds the loop, and miss_limit misses in a
       row re-base the prediction on the plan.
     - ``tracking``: a run of unilluminated dwells, then illuminated ones.
   * - DR-7
     - Idle power did not close (about 40 % of full load).
     - serious
     - clk_cfg and clk_fab logic behind their own gates, free-running clk_smp
       cut to about 5 % of its flops, SRAMs clocked from their user's region
       except the plans, and full load and idle defined.
     - Idle-to-full ratio estimated at placement and measured on the routed
       layout.
   * - DR-8
     - The locked ceiling of 70,000 cells lets synthesis hold twice the
       planned size.
     - serious as reported
     - No change. The figure is a ceiling against runaway synthesis, and the
       placed count at the chosen correlator length is reported against
       35,000.
     - First synthesis count and correlator length in runs/.
   * - DR-9
     - Read-back of patterns and statistics returned stale data in idle.
     - minor
     - A register-port request opens g_track, which holds the arbiter and the
       read-data registers.
     - ``regport``: read-back of pattern and statistics words in idle.
   * - DR-10
     - Shadow-plan writes after a swap request landed in the plan about to go
       live.
     - minor
     - ``cfg_ack`` is withheld for shadow writes while a swap is pending, and a
       second request is absorbed and reported.
     - ``plan``: shadow write during a pending swap.
   * - DR-11
     - A pattern rewrite between its two words could meet a dwell of that beam.
     - minor
     - The even word is held in the register port and both words are written
       as one transaction that a fetch never splits.
     - ``regport``: pattern rewrite racing a dwell of the same beam.
   * - DR-12
     - The tracker's offset read and the comparator's update meet on
       u_stat_timing and can push reacquisition past 16 cycles.
     - minor
     - The tracker's read has priority and the update follows outside the
       chain.
     - ``tracking`` at minimum spacing, and the latency assertion in the
       tracker.
   * - DR-13
     - The locked limits carry no insertion, skew, gate-arrival, gated-share
       or idle target.
     - minor
     - No change. The project's own scripts measure these targets.
     - Those scripts in ``make signoff``.
   * - DR-14
     - The gate bank was placed both within 150 um of the pin and at the
       band's south edge, and the band height was wrong.
     - minor
     - Gate bank at the band's south edge, about 0.5 ns from the pin, band
       867 um.
     - Gate arrival in the trunk report.
   * - DR-15
     - SRAM address pins face channels that the first floorplan did not leave.
     - minor
     - 40 um gaps in the north row, a 150 um channel between the logs and a
       40 um gap east of u_log_b.
     - Global route of the first placement with no overflow there.
   * - DR-16
     - The gate-enable budget left out clock to output and the gate's setup.
     - minor
     - About 8.7 ns remain for the compare, the OR and the wire.
     - Gating-check slack at ss in sign-off.

3 Second round
==============

The cases of the second round are listed below. Each held for the plan as it
stood, and each fix is built into the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - ``rst_cfg_n`` falls just before the clk_smp edge that writes a shadow
       word. The address flops clear one by one, a mixed address is
       written, and the clearing toggle looks like a new request.
     - serious
     - Crossing data sits in registers without reset that are loaded only
       while their handshake is idle. Toggles pass three stages and the
       partner reset two, and the reset wins a tie.
     - ``reset_cfg``: every other plan word unchanged, the written word old
       or new. ``reset_min`` sweeps the offset.
   * - R2-2
     - After power-up the sequencer either ran an uninitialized plan or never
       reached the frame wrap that a swap waits for.
     - serious
     - The sequencer is stopped until a plan is valid. A swap while stopped
       takes effect at once, and the sequencer starts at the next frame sync.
     - ``plan``: first plan loaded into SRAMs holding random data.
   * - R2-3
     - A frame sync three cycles early jumped the dwell counter past an armed
       gate target, so a dwell was missed.
     - serious
     - The dwell counter never jumps. A frame sync sets the frame origin for
       slots fetched afterwards, and armed targets stay valid.
     - ``plan``: frame sync three cycles early with a slot-0 offset of +14
       cycles.
   * - R2-4
     - A pattern write, a configuration load or a ``viol_flag`` clear in idle
       reached a region that was shut and was lost.
     - serious
     - u_pattern is clocked from g_track, free-running pending bits open
       g_track for requests and loads, and ``viol_flag`` is free-running.
     - ``regport``: THRESH write and ``viol_flag`` clear in idle.
   * - R2-5
     - The power meter summed from the predicted start, so a header 32
       samples late read about 3 dB low.
     - serious
     - The meter keeps the sliding header energy and a running total aligned
       with the correlation, so both energies follow the measured peak.
     - ``tracking``: header 32 samples late.

4 Closure review
================

The signed-off block was read again as its owner's reviewer would read it,
before the hand-off. Each case below is a gap in what the sign-off figures
proved, not a timing miss. The RTL change of R3-7 was reviewed against the
crossing rules of the specification before it was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The floorplan derived the outline from each synthesis, so a synthesis
       or library change would have moved the frozen outline.
     - serious
     - Die and core are taken from the settings as frozen. The derivation
       is only printed, and the floorplan stops when the netlist fills the
       frozen core outside 45 +- 2 %.
     - Floorplan stage (45.01 %), floorplan check, sign-off die-area goal.
   * - R3-2
     - The IR drop was fed along every met5 strap, but nothing of the chip
       can run above met5, so the chip grid joins the straps only at the
       west and east edges. The straps stopped 10 um short of them.
     - serious
     - The met5 straps run to both edges, and the analysis is fed at both
       ends of each strap only.
     - Sign-off ir (0.35 % per rail), and the feed-point check in CI.
   * - R3-3
     - A request flop of g_fe that is never cleared, or a meter keep term
       stuck at 0, holds a regional gate open and raises idle power, and no
       run failed on either.
     - moderate
     - The bench checks every regional gate against the rule of section 9.1
       of the specification through a monitor bound to the gate cells.
     - The gate check on every run, and on both mutants, in CI.
   * - R3-4
     - A plan-state copy in clk_cfg taken a few cycles early was not seen by
       any run, and the specification did not say when a plan state is
       restored after resets close together.
     - minor
     - Section 8.4 gives the restore windows after ``rst_smp_n`` and after
       ``rst_cfg_n``. The early copy lies inside them.
     - ``reset_cfg`` and ``reset_min``.
   * - R3-5
     - The pattern race of the register port was tested at one write time.
     - moderate
     - None needed in the design.
     - ``pattern``: the odd-word write from 18 cycles before a fetch of the
       same beam to 13 after it.
   * - R3-6
     - After a reset the bench checked the form and order of the records,
       not their values.
     - moderate
     - The model restarts at the cycle of each reset, and the records after
       it are compared whole.
     - ``reset_min``: five resets in traffic.
   * - R3-7
     - clk_smp sees ``rst_fab_n`` two to three cycles after the reader. A
       bank handed over in that time never reached the reader and its
       records were lost without a count.
     - moderate
     - The records of a bank whose handover is unacknowledged when the
       writer takes the banks back are added to DROPS.
     - ``reset_fab``: the reset swept over 53 clk_smp steps around a
       handover.
   * - R3-8
     - The hand-off constraints sourced a file of the sign-off installation
       and took port references from its procedure.
     - serious
     - Plain SDC for each mode and corner with the reference arrivals
       written in.
     - Hand-off constraint check in ``make signoff`` (within 2.2 ps).
   * - R3-9
     - The LEF abstract held every shape of the layout, the parasitics of
       the views came from an extraction that gave 8 % more capacitance
       than sign-off's, and no view had been read by a chip top.
     - serious
     - A compact abstract, parasitics extracted as sign-off extracts them,
       and a read-back top of one instance.
     - Read-back check in ``make signoff``.
   * - R3-10
     - The integration notes said that the chip grid joins the met5 straps
       wherever its straps run over the macro, and named the supply pins
       wrongly.
     - minor
     - The notes give the edge feed that was analysed and the pins of the
       LEF.
     - Integration notes, section 1 and 5.

5 Compact outline review
========================

The plan of the compact outline (section 13 of the specification) was
reviewed before its layout was judged, independently of its writing and
from the requirements and the specification alone. The cases worked were
macro and channel widths against the outline, routing tracks through the
channels and the band, the trunk's insertion to the farthest gated leaf at
ss, the drop along the shorter straps, pin counts per edge, and the worst
path of release 1.0 in the new distances. Fourteen cases came out sound,
among them the outline arithmetic, the placement density (about 23 % of the
free rows), the north gaps and the clock channel, the pins per edge and the
port budgets. The findings are listed below; the runs named are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - u_stat_power stood in MX flush with the west edge, and MX keeps the
       west face, so its nine port-0 address and control pins faced the
       die margin.
     - serious
     - u_stat_power stands in R180: data pins north, control pins east
       into the gap to u_log_a. Only tied port-1 pins face the core edges.
     - Floorplan check (orientation), run c4 and the compact sign-off
       (routing, DRC).
   * - CR-2
     - The plan said that no signal passes the 20 um gaps in the south row,
       but 19 and 15 SRAM pins face them, the clock of u_log_a among them.
     - moderate
     - Section 13.3 lists the pins in each gap and keeps routing blockages
       out of them. The gaps stay at one halo: widening them to 40 um would
       leave 0.2 % to the area limit, and the layout routes clean with the
       gaps as they are.
     - Compact sign-off routing and DRC, congestion report of each run.
   * - CR-3
     - The trunk was estimated at 3.15 to 3.6 ns to a leaf in the rows
       beside the north row, 2,220 um from the gate bank, against a planned
       3.3 ns.
     - serious
     - Soft blockages keep logic out of those rows, so the farthest leaf is
       at the band's corner (1,790 um). The budgets of section 13.5 are set
       from the trunk as built.
     - Floorplan check (pocket blockages); trunk report per corner
       (clk_smp 3.183 ns at ss in c4, 3.268 ns before the blockages).
   * - CR-4
     - clk_fab and clk_cfg had no pin-to-gate budget, and their segments
       added up to more than 3.0 ns.
     - moderate
     - Section 13.5 gives both clocks a pin-to-gate budget and segments
       that add up to their insertion budget of 2.8 ns.
     - Trunk report per corner (clk_fab 2.361 ns, clk_cfg 2.599 ns at ss).
   * - CR-5
     - The plan placed u_stat_power below the meter, but the comparator and
       the register port are its users.
     - moderate
     - Section 13.3 gives the reason for its corner: one 1 kbyte SRAM must
       take the south-west corner, and u_stat_timing, read within the
       reacquisition loop, keeps the one beside the tracker and register
       port.
     - Compact sign-off slack (paths into u_stat_power meet at ss).
   * - CR-6
     - The plan did not place the pattern bank, whose paths to the adder
       trees were the worst of 1.0.
     - moderate
     - Section 13.3 states where the bank goes and why; the flow reports
       its paths at placement. Moving the bank onto the median of its
       loads by script was tried and gave less slack than the placer's own
       choice (run c3), so it was not kept.
     - Placement report of the bank's paths (+0.545 ns against +0.255 ns
       in 1.0 at placement).
   * - CR-7
     - The compact outline departs from the outline target of 1.5 to 1 at
       45 %, and had no sign-off set-up or hand-off of its own.
     - moderate
     - Section 13 states that the outline target belongs to release 1.0
       and that the compact outline has its own limits, sign-off
       configuration, runs and hand-off views.
     - Compact sign-off configuration and release run.
   * - CR-8
     - Section 13.4 said that the drop along the shorter straps is smaller,
       but fewer straps cross the band, and the strap counts disagreed.
     - minor
     - The reasoning and the counts (54 VDD, 55 VSS straps) are corrected.
     - Compact sign-off ir.
   * - CR-9
     - The core-area formula subtracted the tap share of the halos only; as
       written it gave a die of 3.809 mm2.
     - minor
     - The formula names the area of the macros with their halos.
     - Floorplan stage derivation (59.99 %).
   * - CR-10
     - Restitched chains seemed at odds with an unchanged netlist.
     - minor
     - Section 13.6 states that stitching is a layout step, with a chain
       map, scan shift check and equivalence run for each outline.
     - Scan shift check (10 of 10 chains) and CI equivalence of the
       compact placement.
   * - CR-11
     - A trunk buffer every 1,500 um can give 0.52 ns of clock slew, and no
       slew limit was stated.
     - minor
     - Section 13.5 states the library limit and the slew kept at the
       flops.
     - Sign-off clock slew; 0.199 ns at the worst flop clock pin at ss in
       c4.
   * - CR-12
     - The gate-enable room of section 9.1 was not redone for the compact
       budgets.
     - minor
     - Section 13.5 gives 7.9 ns.
     - Gate-enable check (+2.645 ns in func).

The review of release 1.0 named further items for the compact layout. The
worst setup path of 1.0 is covered by CR-6. The clk_smp insertion margin,
51 ps in 1.0, is planned at 0.2 ns and reported per corner. The clk_smp
scan chains are balanced over all clk_smp flops (728 to 734 flops against
up to 973 in 1.0). The hand-off folders no longer hold the SDC copies that the
timing views are written from, and the GDS, SPEF and reports are written
without times and build folders, for both outlines.

6 Spare cells review
====================

The plan of release 1.2's spare cells (section 14 of the specification) was
reviewed before the compact layout with spares was signed off,
independently of its writing and from the requirements and the
specification alone. The cases worked were the distance from the
correlator and the east corner to each spare function, the routing room
for fixes on met1 to met3, paths built from spares at ss, the load and skew
of a spare flop on a clock leaf, ties and the tie cell's spacing, spares
against the structure, equivalence, scan and crossing checks, and power
and drop. Nine cases came out sound, among them the drive table, a chain of
three spares on a clk_smp path (+8.18 ns), the leaf table, the npc.2
spacing of the tie cell, the tie fanout (21 pins on each island's LO net),
the area arithmetic and the spares' leakage (5.2 uW in all at ss). The
findings are listed below; the runs named are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A spare stands up to 150 um from the logic, and an existing gate
       that a metal-only fix cannot resize must drive that wire. A nor2_1,
       o21ai_1, a21oi_1, o22ai_1, o221ai_1, xor2_1 or xnor2_1 driving
       150 um of met3 into a buf_2 input gives 1.36 to 1.77 ns of
       transition, against 0.75 ns.
     - serious
     - Section 14.5 states which drivers take the added wire (inv_1,
       a22o_1, fa_1, mux2_1 and sdfxtp_1 do at 150 um; weak inverting
       gates about 20 um). The ECO stage times the patched layout at ss
       and ff from its own extraction and refuses a patch that leaves a
       negative slack or a slew, capacitance or fanout violation.
     - ECO stage timing of drills d1 and d2; their sign-off (electrical).
   * - SR-2
     - A net with wire on met4 or met5 could neither gain nor lose a pin,
       and the workaround (a tap ahead of its repeaters) fails where no
       such tap exists, as for a flop's output with no repeater.
     - serious
     - A net with held wires that gains a pin keeps every wire and takes
       its branch in place; the comparison of the held layers judges the
       result. Only losing a pin stays barred for such nets. Section 14.5
       gives the count: 3,253 of 40,139 nets of run c6 have held wires,
       3,191 of them signal nets.
     - ECO stage comparison of held layers; drills d1 and d2.
   * - SR-3
     - A used spare flop adds a pin to a clock leaf net, and leaf nets may
       carry met4.
     - moderate
     - The in-place branch of SR-2 serves leaf nets too. In run c6, 11 of
       the 325 leaf nets have held wires; section 14.5 gives the figure.
     - Drill d2 (leaf with no held wire, branch on met1 to met3).
   * - SR-4
     - A fix that needs two cells of one function, such as a full-adder
       sum from two XOR spares, spans two islands, up to about 276 um.
     - moderate
     - No change of the mix: the share of 2.5 % leaves no room for a
       second cell of a function or for a full adder. Section 14.2 says
       so, and the ECO stage times every patch at its routed length.
     - ECO stage timing.
   * - SR-5
     - Fixes route on met1 to met3 only, and no routing room is reserved
       for them in the correlator.
     - moderate
     - No reserve beyond the base layout's global-routing adjustments
       (45, 35 and 15 % of met1 to met3). Section 14.5 states this and
       the congestion of run c6 (10 gcell edges over the adjusted
       capacity after repair, every one with free tracks).
     - Drill d1, routed in the correlator's band with no violation.
   * - SR-6
     - A spare flop on a leaf delays that leaf's other flops by up to
       0.112 ns at ss and 0.053 ns at ff, which can cost hold on paths
       into them.
     - moderate
     - The ECO stage checks hold at ss and ff after the patch and
       refuses a negative slack.
     - Drill d2: ECO stage timing and sign-off hold at ff.
   * - SR-7
     - The fallback to the nearest leaf of any drive lets a clkbuf_4 leaf
       reach 0.43 ns of clock slew, above the 0.4 ns of section 13.5.
     - moderate
     - No fallback: the stage takes the nearest leaf of drive 8 or more
       within the spare distance and refuses the patch where none is.
     - Drill d2 (leaf of drive 16, 39 um away).
   * - SR-8
     - A used spare flop is off the chains, so full scan no longer holds
       for it, and where it alone observes a new cone the whole cone is
       unobserved in a single capture.
     - moderate
     - Section 14.5 states the cost as a bound on the cone and keeps used
       spare flops off the chains; stitching them in is a further metal
       fix that a patch may add.
     - Scan shift check of the base layout (10 of 10 chains).
   * - SR-9
     - The plan did not say how timing, crossing, structure and
       equivalence checks treat spares, and a patch could leave an input
       open.
     - moderate
     - Sign-off takes the spares with no entry (constrained, structure,
       crossings and equivalence pass in run c6). The ECO stage refuses a
       patch that leaves an input of a used spare open or a loaded net
       without one driver.
     - Run c6 sign-off; drills d1 and d2.
   * - SR-10
     - The cover was tested on a sample box of each 10 um bin, so a cell
       could lie 5 um beyond the plan reach.
     - minor
     - The distance rests on measurement, not on the plan: the spare
       check measures every placed cell of the placed layout (in CI) and
       of the final layout (with the hand-off) and fails beyond 150 um.
       Section 14.3 says so, and that an island at the end of a row
       segment spreads up to 38 um. Testing bin corners in the planner
       took the count from 78 to 102 islands, 3.1 % of the cells, so it
       was not kept.
     - Spare check on the placed and final layouts (143.4 um in run
       r10).
   * - SR-11
     - Cells stand in halos and pockets that the islands do not cover.
     - minor
     - Section 14.3 names them (repeaters and clock buffers at SRAM
       pins), and the spare check requires every cell there to be a
       buffer.
     - Spare check.
   * - SR-12
     - The base of the spares' share was unclear.
     - minor
     - Section 14.3 states it: the standard cells of the final layout
       without taps and fill, spares included.
     - Spare check.
   * - SR-13
     - The region boxes were called core coordinates, the register-port
       corner started at the macro edge, and the instance names did not
       match the function column.
     - minor
     - Section 14 gives die coordinates, the corner from the halo edge and
       a column of instance names.
     - Specification, section 14.

7 Metal revision 1 review
=========================

The violation masks of metal revision 1 (section 15 of the specification)
were reviewed independently of their writing, from the requirements, the
specification and the change section, with the RTL and a patch plan that
the patch script had derived (attempt 2 of run E1). The cases worked were
the masks' crossing and their place in the held image, resets of each
domain during a mask load, a set and a clear of ``viol_flag`` in one cycle,
a mask change in the cycle of a record, the place, clock leaf, gate, reset
and scan chain of every new flop, the spares needed against those within
reach, and the longest new paths at ss and hold at ff. The RTL change came
out sound in every case. So did the patch's logic: its 14 new or changed
register inputs matched a model of the RTL on 200,000 vectors. The longest
new clk_smp path was estimated at 4.8 ns and the shortest new loop at
0.43 ns at ff, so setup and hold are not at risk. The findings concern the
patch and are listed below with their state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Weak base drivers and far spares break the 0.75 ns transition and
       the capacitance limits. The hold term of ``viol_flag`` came from an
       o21ai_0 that would drive a buffer 375 um away (85 fF against
       26.6 fF).
     - serious
     - The script takes a base net only where an equal net has a driver
       that reaches a spare, rebuilds the rest from spares, holds each tap
       to its driver's reach in all and buffers the rest, and repeats long
       wires through free buffers and xor2s. Attempt 6 still left 7 nets
       over the limit (worst 0.97 ns). Attempt 7 estimates every changed
       net from the ss tables, moves a weak driver's loads behind a buffer
       beside it, and uses drive-4 inverting spares and freed cells as
       repeaters; no pin is over the limit (worst 0.66 ns).
     - ECO stage of run E1 (attempts 2 to 7); sign-off of the patched
       layout, electrical.
   * - MR-2
     - The patch rebuilt the image-load select from 15 spares, although
       the base carries it (``net3858``).
     - moderate
     - Nets are matched when their sources differ by up to four and
       decision diagrams prove them equal. The select is now taken from
       the base.
     - Run E1, attempt 6 (patch plan).
   * - MR-3
     - Cells stood away from the registers they feed (a 757 um mux loop
       for ``viol_mask[2]``; 6 um of ``cfg_rdata[26]`` logic grown to
       1.8 mm).
     - moderate
     - A gate that drives a register takes the spare nearest to it, and
       a changed read-data bit is its old net joined with one or two
       leaves.
     - Run E1, attempt 6.
   * - MR-4
     - Only two islands lie within 150 um of the LOOP and image registers,
       so the revision must use far spares, while section 15.2 spoke of a
       few gates.
     - moderate
     - Section 15.3 states the spares that the patch takes and their
       distances.
     - Specification, section 15.3; run E1.
   * - MR-5
     - The plan's remark on the spare distance did not follow the printed
       distances.
     - minor
     - The remark means that the use leaves some cell without a free
       spare of that function within 150 um, and the plan now says so.
     - Patch plan of run E1.
   * - MR-6
     - A taken inverter drove nothing.
     - minor
     - It went with MR-2. A check of the patched layout now requires every
       used spare to drive a load and every input to have a driver, and
       fails on five bad cases.
     - make revision-1-checks (revision-spares).
   * - MR-7
     - Section 14.2 gives 0.891 ns for the spare flop's clock to output,
       where the ss Liberty gives 0.945 to 0.984 ns with the 150 um wire.
     - minor
     - Recomputed under the table's conditions: 0.983 ns for the falling
       output and 0.948 ns for the rising one, with 0.357 ns of transition.
       Section 14.2 now gives 0.983 ns. Its conclusions do not change.
     - make spare-flop-row, which prints the row.
   * - MR-8
     - The ECO stage times the functional mode only, so the shift timing
       of the new scan links is first seen at sign-off.
     - minor
     - The patched layout's own sign-off times the shift mode, with the
       stitched spare flops, at every corner; the ECO stage itself still
       times the functional mode only.
     - Sign-off of the patched layout (slack, shift); run r12.

The bench keeps every check it had. Three expected values of existing cases
change with the revision, each because of it:

============================== ============= ============= ===================================
Case and operation             Revision 0    Revision 1    Reason
============================== ============= ============= ===================================
regport, op 0, read of ID      0x4457_0100   0x4457_0101   ID's low byte is the metal revision
regport, op 13, read of LOOP   0x00FF_0FFF   0x07FF_0FFF   bits 26:24 are the masks and read
after a write of all ones                                  back as written
reset_cfg, op 21, read of ID   0x4457_0100   0x4457_0101   ID's low byte is the metal revision
============================== ============= ============= ===================================

The masks run covers the cases of section 15 (the testbench's own notes). One mutant of
the new logic survives: the masks' reset value in clk_smp. It cannot show
at a port, because after every reset of clk_smp the restore replaces the
masks before any record can be written, and the review found the same.
The check of the project's change mutants lists it and is seen to fail with
it. Two points that predate the revision were noted and kept as the
design's behaviour: a record dropped for want of a free bank sets no flag
even with an unmasked violation, and after a reset of clk_cfg alone a later
reset of clk_smp restores clk_cfg's reset values of THRESH and LOOP, masks
included. The interface states both, the log and reset_cfg runs check them,
and a mutant of each fails its run.

8 Release 1.4 review
====================

The power measures of release 1.4 (section 12 of the specification) were
reviewed independently of their writing, from the requirements and the
specification with its RTL. The cases worked were each gated register read
in a cycle when its gate was shut, the correlator's hold windows against
the peak search and the opening of g_corr, the meter ring after a reset
and a restart, read data of an SRAM with a gated clock (a read followed by
a write, the dwell logs' second port on clk_fab), the sources of every
enable, gates held open in reset, test mode and scan, the gated share, and
a later metal fix that adds a spare flop to a gated group. The function at
the ports came out sound in every case. The findings and their state:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The insertion budgets were not worked again with the fine gates. A
       gate adds its delay and that of its leaf over a plain leaf (0.37 ns
       at ss with derate), which takes the compact outline's 3.247 ns of
       run c7 to about 3.6 ns, over its 3.3 ns budget.
     - serious
     - Section 12.4 places each gate in the trunk in place of a buffer and
       holds clk_smp to 3.32 ns (base) and 3.25 ns (compact). The
       correlator's five gates, which set the latest taps, were taken out
       (section 12.2).
     - Trunk report, which fails a layout over 3.32 ns (base) or
       3.25 ns (compact), with bad case trunk_bound; run r13.
   * - RV-2
     - For 22 gates the enable carries the function, since their registers
       have no load condition behind the gate: held open, the ring entries,
       fg_best, fg_wait and fg_loop fail the bench.
     - moderate
     - Section 12.3 names the functional and the power gates. Each gate is
       held open in turn: a functional gate must fail its bench run, a
       power gate the opening check.
     - make check-fine-open (CI).
   * - RV-3
     - With ``test_mode`` as the test enable, every fine gate stays
       transparent in capture, so scan could not test any gate's enable.
     - moderate
     - The fine gates take ``scan_en`` as their test enable: transparent in
       shift, acting in capture.
     - Scan shift check; sign-off, shift mode; run r13.
   * - RV-4
     - The opening check judged a gate only against its group's load share
       of release 1.3. The correlator's gates loaded on 92 % of the cycles
       in 1.3 and opened on 48 to 76 % in 1.4, so a gate held open passed
       both the bench and the check.
     - moderate
     - The check has a second bound, the planned share of release 1.4 with
       0.5 points of tolerance. The correlator's gates were later taken
       out, and for every remaining power gate the two bounds are equal.
     - make check-gate-opening, bad case plan_low (CI).
   * - RV-5
     - A used spare flop copying a fine-gated register would take a leaf
       of the regional gate alone and load on cycles where the register
       holds.
     - minor
     - Sections 14.5 and 15.3: the spare flop takes a leaf of the
       register's own fine gate. No drill exercises it, since drill E2
       patches release 1.2's RTL, which has no fine gate.
     - Specification only; listed in the README.

The release also asks for a row, with its test or run, for each of these
cases:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Case
     - Result
     - Covered by
   * - The compact outline keeps 50 ps of insertion to its 3.3 ns budget
     - clk_smp insertion 3.214 ns at ss, 86 ps under the 3.3 ns budget (release 1.3: 3.250 ns).
     - Trunk report (make OUTLINE=compact check-trunk); run r13.
   * - Leaves behind a fine gate have drive 8 or more
     - Every leaf behind the 49 gates is a clkbuf_16; the trunk report
       lists each with its drive and fails a weaker one.
     - Trunk report; run r13.
   * - The spare share on release 1.4's cell area
     - 2.49 % of release 1.4's 440,491 um2 of standard cells, within the
       range of 1 to 2.5 % that the check now holds.
     - Spare check of the final layout (hand-off spare list), bad case
       share_high; run r13.
   * - Revision 1's patch and drill E2 derived from release 1.3's RTL
     - Both take the netlist of release 1.3's RTL, synthesized in
       release 1.3's own tree (build/rel13). The derived patch equals
       eco/revision_1.tcl; drill E2 on release 1.4's base leaves six pins on two nets over the
       transition limit (specification, section 14.7).
     - make check-eco-patch (CI), make drill-e2; run r13.
   * - The load-enable share of the opening check
     - The 1.3 shares come from bind probes on release 1.3's RTL in the
       full-load window (run P1, section 7); a gate held open fails.
     - make check-gate-opening (CI).
   * - Integration notes, section 5, named no run for its figures
     - Every figure there names its run; section 5 gives release 1.4's
       figures beside release 1.3's for both outlines.
     - Integration notes, section 5.
   * - Drill E2 keeps only +0.179 ns of setup on release 1.3's base
     - Setup +0.216 ns at ss on release 1.4's base, against +0.179 ns on
       release 1.3's, but six pins over the 0.75 ns transition limit, so
       the drill fails there (specification, section 14.7).
     - make drill-e2; specification, section 14.7.
   * - The hand-off constraints of both outlines against the project's
     - The first release run (r13) found the compact outline's hold slack
       at rec_tready 37.7 ps lower under the hand-off constraints. The check
       had timed them in the layout tool, which speeds up a min-path cell
       whose inputs switch together, and the project's in OpenROAD; timed
       both in OpenROAD, they agree within 0.4 ps (release 1.0's outline)
       and 0.5 ps (compact), and the five bad cases still fail. Integration
       notes, section 2, gives the lower figure that such a timer reads.
     - Hand-off SDC check and its bad cases in make signoff; run r14.

9 Release 1.5 work order
========================

The work order of release 1.5 (the 100 MHz grade, section 16 of the
specification) was reviewed from the requirements, the plan and the
project at release 1.4. Findings GR-1 to GR-4 were taken into the work
order, and GR-5 was not. The cases that the work order adds (gate enables
at 10 ns, insertion and power, record latency, port budgets and the cell
ceiling) are those of GR-1 to GR-5. The table also lists the findings of
the review of release 1.4 that the work order carries, with their state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - GR-1
     - Release 1.4's least enable slack, read as +0.462 ns at 12.5 ns,
       would be about -1.96 ns at 10 ns, and an added register moves a
       group's load by a cycle.
     - serious
     - +0.462 ns is the hold slack of fg_fill at ff. The least setup slack
       at ss was +1.045 ns (fg_slot). The seven enables under 2.5 ns at
       12.5 ns are formed a cycle early from registers with their groups'
       load cycles kept (specification, section 16.3). At 10 ns after the
       tree they keep 3.0 to 5.3 ns, where release 1.4's netlist had 0.33
       to 2.1 ns.
     - Run S1, every gate by enable slack; grade comparison, the grade's
       mutants (19 caught, 13 survivors with reasons) and its fine gates'
       opening, held-low and held-open checks at 10 ns, all in CI.
   * - GR-2
     - A bound at release 1.3's power leaves nothing at 100 MHz, and gates
       added for power raised insertion in run P2.
     - serious
     - Bound on energy per sample, at most 5 % over release 1.4's, with
       the budget of section 16.5. No gate is added. The own trunk check
       holds clk_smp insertion to 3.32 ns: six layouts missed it by 4 to
       207 ps, and the layout with release 1.4's pins reads 3.206 ns (run
       G1). Full-load energy per sample is 103.8 % of release 1.4's.
     - make power-report GRADE=100; trunk report; run R15.
   * - GR-3
     - A register ahead of detection or in the comparator moves records and
       ``viol_flag`` by a cycle, which a cycle-for-cycle comparison fails.
     - medium
     - The grade adds no register on any record path. A check runs every
       bench run on both RTLs at 10 ns (and the 80 MHz RTL at 12.5 ns) and
       compares record words, order, DROPS, STATUS, log writes and flag
       rises with the latency table of the interface description, section 5
       (0 on each output). Two one-cycle-late mutants, which the locked
       bench passes, and three bad tables fail it.
     - make check-grade-compare (CI).
   * - GR-4
     - A port register 0.5 ns from the mean arrival leaves ``viol_flag``
       2.9 ns and the samples 4.2 ns.
     - medium
     - The grade's trunk report gives every port register's offset from the
       mean arrival of its clock, at most 0.5 ns.
     - Trunk report of the grade.
   * - GR-5
     - The cell ceiling lets synthesis reach 114,000 cells.
     - medium
     - Not adopted, as the work order states.
     - Placed cells in the grade's run record.
   * - 6.1
     - Drill E2 on release 1.4's compact base leaves six pins over the
       transition limit.
     - serious
     - The spare base stays as it is. On a base with repeaters the patch
       script keeps the repeater beside a spare gate that cannot drive its
       output for that gate, hands loads only to a stronger cell and moves
       a weak driver's idle loads behind its tap buffer. The drill meets
       every limit (setup +0.216 ns at ss, hold +0.154 ns at ff), and
       revision 1's patch derives unchanged.
     - make drill-e2, run E3; make check-eco-patch (CI).
   * - 6.2
     - Release 1.4's base setup slack fell to +0.078 ns with no run record
       of its worst paths.
     - medium
     - Section 12.2 states the recovery's slack guard and what the repairs
       after it leave. The release run record gives each level's worst
       setup path at ss and hold path at ff with start, end, stages and
       cause.
     - Run record R15 Release 1.5, section 3.
   * - 6.3
     - Placed cells rose in release 1.4 with no count by cause.
     - medium
     - The release run record counts the cells of release 1.3 and 1.4 in
       both outlines, and of the grade, by cause.
     - Run record R15 Release 1.5, section 4.

10 Release 1.6 work order
=========================

The work order of release 1.6 (the 1,024-slot derivative, section 17 of
the specification, with the frame sync at a take settled first and the
testbench timing ``viol_flag``) was reviewed from the requirements, the
plan and the project at release 1.5. PL-1 and PL-2 are its own findings,
PL-3 to PL-7 the cases that its review added, and PL-8 was found while the
work was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - PL-1
     - A frame sync at the port in the cycle of a take becomes the sync
       event a cycle later, and the fetch of the next slot in that cycle
       loads its lead from the old origin, although section 5.3 gives
       slots fetched after a sync the new one.
     - serious
     - Confirmed, and worse at a frame wrap, where the fold into the new
       frame's origin was lost, so the new frame's slots from slot 1 on
       started from the sync's counter value. The fetch and the fold now
       take a sync event of their own cycle at once, in every level.
       Section 5.3 states the exact rule: a slot fetched in the cycle of
       an event counts as fetched before it. The three 512-slot levels are
       laid out and signed off again.
     - Tracking run: a sync in each cycle from 3 before to 6 after a take
       of a monitored slot, of an unmonitored slot and of a frame's last
       slot, against the model at the block's fetch latency. It fails on
       release 1.5's RTL (loop error 20 samples at the take-cycle trial),
       and on metal revision 1, which keeps release 1.3's RTL.
   * - PL-2
     - ``viol_flag`` one cycle late passes the bench, which samples it only
       in trial windows.
     - medium
     - The interface description (section 2) gives the record write's
       cycle from the samples and the flag's rise one cycle later. The
       model gives both, and the bench watches the flag's rise after each
       clear at that cycle (37 watches in the masks and regport runs).
     - Flag mutants one cycle late and one cycle early, caught on the
       80 MHz RTL, the grade and the derivative (CI).
   * - PL-3
     - A host's 512-slot plan with slot 511's frame_end clear would, on a
       derivative that always runs 1,024 slots, step into the high
       macros' stale words.
     - serious
     - LOOP bit 27 selects the plan depth, reset 0, taken at the start and
       at every frame wrap (interface description, section 6.2).
     - Depth run of the derivative; the level comparison in CI runs the
       bench's cases and a 512-slot plan over a stale high plan on the
       derivative and the 80 MHz RTL and finds every record write equal
       apart from the fields of section 6.3, with two bad cases.
   * - PL-4
     - The testbench lock would fail every landing with new bench checks,
       and its copy would restore release 1.5's bench.
     - medium
     - The lock holds the limits only. Bench changes are additions, and
       each changed expected value is listed in the bench's README,
       section 8.
     - Lock check of every sign-off run.
   * - PL-5
     - With u_stat_power at the east end the plan macros' clock pins lie
       about 3,200 um from the clock pins, and the trunk's steps of about
       0.29 ns would take that branch to about 3.6 ns.
     - serious
     - u_stat_power stands at the west end of the north row, and the plan
       macros' port gates have a trunk of their own (specification,
       section 17).
     - Trunk report of the derivative.
   * - PL-6
     - A correction of the frame sync re-lays the grade, whose 3.32 ns
       insertion was met by one placement of seven, and release 1.0's
       outline with +0.078 ns of setup.
     - serious
     - Settled first. Release 1.0's outline keeps the recovery guard of
       0.30 ns and reads +0.314 ns of setup at ss. The grade's groups of
       clk_smp taps keep their shared trunk chain without a hub cell, and a
       tap more than 400 um from its group's centre takes a chain of its
       own. Its routed balance aims at 3.109 ns in the layout tool, and
       sign-off's extraction reads 3.125 ns (run G2).
     - Sign-off of the three 512-slot levels; run G2.
   * - PL-7
     - ``viol_flag`` is sticky and a record write is not seen at the ports
       in a fixed cycle, so neither can be checked at every record from
       the ports.
     - medium
     - The flag's rise after each clear is checked (PL-2), and the
       comparison monitor holds every record write and flag rise of every
       level's RTL to the model's cycles.
     - Grade comparison and level comparison (CI), with bad cases.
   * - PL-8
     - A monitored slot of 21 to 42 cycles (L = 40) gets no record or a
       wrong one, because its payload ends before the search result arms
       the meter's match. The model gives records for them.
     - medium
     - The range was wider: up to 58 cycles at e = -64, with assertions
       that stopped legal runs up to 69 cycles. Mended in every level by
       DW-3 (section 11).
     - Short-payload case (DW-3).

11 Release 1.7 work order
=========================

The work order of release 1.7 was written from a reading of release 1.6's
RTL against the specification and the interface description. DW-1 to DW-5
lose or corrupt records for input that the documents allow, in every level,
and DW-6 is a check of the flow that was weaker than the documents. Each
case fails on release 1.6's RTL of every level, at the line given, and
passes on release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - DW-1
     - A dwell whose payload ends after the next dwell's search result is
       lost: beams at o_b = +100 and -100 in slots of 200 and 300 cycles.
       The comparator's payload wait held one dwell and the meter armed one
       payload end, so the second result overwrote the first dwell.
     - serious
     - Dwells wait for their payload ends, each in a slot of the meter
       taken at the first position of its search, and records are written
       in dwell order (specification, section 7.3). Release 1.8 has four
       slots and wait entries (DW-7): a dwell's payload ends at most 319
       samples after the next slot's start, and the third dwell after that
       one starts its search at least 575 samples after it, so a fifth
       slot is never needed.
     - Late-payload case (threshold run's chain); release 1.6 stops at the
       comparator's assertion that a result finds the wait free.
   * - DW-2
     - An on-time frame sync after the take of a frame's last slot is
       credited to the frame after next, so records carry frame counts 1,
       2, 4, 6 with a one-slot plan of 300 cycles, and the two dwells of
       one frame carry different counts with a plan of 90 and 1,500
       cycles.
     - serious
     - A sync within 16 cycles of the predicted start of a frame fetched
       already is credited to that frame, which may lie up to four frames
       before the frame of the slot fetched last (DW-9), and the starts of
       that frame and of every later one move by its distance
       (specification, section 5.3). A sync far from every start
       re-aligns the frame of the slot fetched last, as after a swap to a
       plan of another frame length.
     - Sync-credit case (plan run's chain); release 1.6 gives record 2 with
       frame count 4 for 3.
   * - DW-3
     - Short payloads: a payload end that has passed when the search ends
       is never matched, so a slot of 30 cycles at e = 0 or 45 at e = -20
       loses its record, and the tracker's and meter's margin assertions
       stop legal runs (60 cycles at e = -50; 68 cycles with n* at the
       first position) whose records are right.
     - serious
     - The meter's slot of a dwell follows the running peak, so its end is
       known before it passes; slots of 21 to 24 cycles take the total
       from the lane totals, two cycles later (specification, section 7.3).
       The margin assertions give way to checks that each end lies ahead
       of the path that takes it.
     - Short-payload case (threshold run's chain); release 1.6 stops at the
       tracker's payload-end assertion.
   * - DW-4
     - A frame sync 2 to 16 cycles early between the fetches of two
       monitored slots at the minimum spacing moves only the second, the
       tracker finds its window's opening compare passed, and gives the
       window up without a record or a count.
     - serious
     - A slot carries the epoch of its fetch, which an early sync changes.
       While a dwell of another epoch than the dwell before it waits for
       its prediction, the front end, correlator and meter stay open, and
       its window, late by up to 16 cycles, opens at once with exact
       results; any other late window is given up and counted in DROPS
       (specification, section 6.3). The peak search looks only at an open
       window. Keeping the regions open for every waiting context instead
       held the correlator open between the dwells of the sustained
       workload, for 111.2 % of release 1.4's energy per sample in the grade
       against 106.5 % with the epoch (run P3).
     - Early-sync case (plan run's chain), syncs 2, 4, 8 and 16 cycles
       early; release 1.6 loses slot 2's record.
   * - DW-5
     - The header energy of a 16- or 17-cycle slot whose header is found
       late (a 16-cycle slot from e = 57) is wrong, because g_fe closed at
       its payload end target, before the search's last samples.
     - medium
     - g_fe closes after the later of the payload end and the search end,
       and a prediction while g_fe is held keeps the later target.
     - Short-header case (threshold run's chain); release 1.6's word 2
       differs.
   * - DW-6
     - The trunk check held clk_smp insertion to 3.5 ns (3.3 ns compact)
       and gate arrival to 1.0 ns, and read no clk_fab or clk_cfg gate,
       while sections 9, 12.4 and 13.5 state tighter bounds as held.
     - medium
     - The trunk report of every level checks each bound that the
       specification states as held: clk_smp insertion 3.32 ns in release
       1.0's outline and the grade, 3.25 ns compact; regional gates 0.8 ns
       (compact: clk_smp 0.45 ns, clk_fab and clk_cfg 0.4 ns); the compact
       outline's gate-to-leaf budgets. The split of the trunk between taps
       and leaves is stated as an aim.
     - Trunk self-test cases trunk_bound and trunk_gates in both outlines
       (CI).

12 Release 1.8 work order
=========================

The work order of release 1.8 was written from a reading of release 1.7's
RTL against the specification and the interface description. DW-7 to DW-9
lose records or frame counts for input that the documents allow, in every
level, from the causes of DW-1 and DW-2 and from the tracker's context
queue. Each case fails on release 1.7's RTL of every level, at the line
given in the bench README, section 3.5, and passes on release 1.8's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - DW-7
     - Beam 61 at o_b = +256 in a slot of 200 cycles with its header at
       e = +64, followed by beams at -256 in three slots of 68 cycles: the
       fourth dwell's search starts before the first dwell's payload ends,
       the meter gives it the first dwell's payload slot, and the first
       record is lost. DW-1 had counted from the fourth dwell's result, not
       from the first position of its search, where the slot is taken.
     - serious
     - Four payload slots in the meter and four wait entries in the
       comparator. With ``|o_b + phi|`` up to 256 samples, e up to 64 and
       the minimum spacing, a dwell's payload ends 256 samples or more
       before the fourth dwell after it starts its search (specification,
       section 7.3). The meter's assertion that a slot is taken again only
       after its payload holds in every run.
     - Four-payload case (threshold run's chain).
   * - DW-8
     - Beams at o_b = +250 in three slots of 68 cycles and a fourth of 300:
       three contexts wait at once, the tracker's queue of two drops the
       fourth slot without a record or a count.
     - serious
     - The context queue holds four entries. A context waits from its
       take, 96 cycles before the start that it is handed or up to 112 for
       a slot handed up to 16 cycles after its S_i, to its prediction,
       which comes about 51 cycles after the cycle P / 4 of the dwell
       before it. With ``|o_b + phi|`` up to 256 samples and dwells that
       frame syncs bring 16 cycles closer than the minimum spacing (DW-11),
       the fifth monitored slot after that dwell is taken at least 84
       cycles after P / 4, so at most four contexts wait (specification,
       section 6.3). An assertion holds that a slot always finds its entry
       free.
     - Three-context case (threshold run's chain).
   * - DW-9
     - One-slot frames of 80 cycles with syncs on time, and of 100 cycles
       with one sync 8 cycles late: a sync came when the slot fetched last
       belonged to the frame after next, was credited to it and moved it
       back by two frames, so frame counts ran 2, 3, 6, 9 and 2, 3, 6, 7.
       The specification asked for frames of at least 113 cycles.
     - serious
     - The sequencer keeps the four frames before the frame of the slot
       fetched last and credits a sync to the one whose predicted start
       lies within 16 cycles of it. The slot fetched last can start a frame
       length after the 96-cycle lead, so in frames of 33 to 37 cycles a
       sync up to 16 cycles late belongs to the fourth frame back. A frame
       must last at least 33 cycles, so that at most one start lies that
       near a sync, which an assertion holds (specification, section 5.3).
       A slot's start takes the syncs before its fetch, and a monitored
       slot that the syncs between two fetches move closer is handed at
       most 16 cycles closer than the plan where they are two (DW-11).
     - Short-frame case (plan run's chain), frames of 33 to 160 cycles with
       syncs on time, early and late, credited up to four frames back.

13 Release 1.9 work order
=========================

The work order of release 1.9 was written from runs of release 1.8's RTL
with frame syncs early by up to 16 cycles. DW-10 and DW-11 lose records for
input that the documents allow, in every level. Each case fails on release
1.8's RTL of every level, at the line given in the bench README, section
3.5, and passes on release 1.9's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - DW-10
     - Beam 34 at o_b = +256 in a monitored slot of 52 cycles after an
       unmonitored one of 16, with every sync 16 cycles before its
       predicted frame start: the monitored dwells come 52 cycles apart,
       and four contexts wait at once in a queue of three. DW-8 had
       counted from the plan's spacing of 68 cycles.
     - serious
     - Four contexts (DW-8).
     - Four-context case (threshold run's chain).
   * - DW-11
     - One-slot frames of 68 cycles with every sync 16 cycles early: the
       next frame's slot is fetched a frame before its take, two syncs come
       between the fetches of two monitored slots and move the second 32
       cycles closer, and the one-bit epoch, which flipped at every sync
       that moved the frame earlier, flipped twice. The dwell was not seen
       as moved and its window was given up, in half the frames.
     - serious
     - A monitored slot is handed with its start checked against the one
       handed before it and the lengths of the slots between. Syncs that
       move it 17 to 32 cycles closer than the plan hand it exactly 16
       cycles closer, and the epoch flips exactly when a handed slot is
       closer than the plan (specification, sections 5.3 and 6.3). Three
       or more syncs between two fetches, which need frames of under 64
       cycles, can still move a dwell over 32 cycles closer, and its window
       is then given up.
     - Sync-pair case (plan run's chain), with frames of 68 to 90 cycles
       and syncs early and at random within 16 cycles.

14 Release 1.10 work order
==========================

The work order of release 1.10 was written from runs of release 1.9's RTL
with frame syncs within 16 cycles of their predicted frame starts, plan
swaps and short slots. DW-12 and DW-13 lose records for input that the
documents allow, in every level. Each case fails on release 1.9's RTL of
every level, at the line given in the bench README, section 3.5, and
passes on release 1.10's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - DW-12
     - Swaps between a plan of one unmonitored 49-cycle slot and a plan of
       an unmonitored 100-cycle slot and two monitored 68-cycle slots, with
       every sync 16 cycles early from the request of each swap to the
       second plan: slot 1 was checked against the last monitored slot
       903 plan cycles back, counted every sync since then as moving it
       closer and was held back 16 cycles. Slot 2, which two syncs moved
       32 cycles closer, then lay 20 cycles after slot 1's handed start,
       and its window was given up in 15 of 16 rounds.
     - serious
     - The check of DW-11 counts the plan's distance to the slot handed
       before only up to 196 cycles, the minimum spacing plus the widest
       offset difference of the operating range. A slot that far from the
       one before keeps its S_i unless syncs brought the two within 180
       cycles (specification, sections 5.3 and 6.3).
     - Sync-swap case (plan run's chain).
   * - DW-13
     - Frames of an unmonitored 16-cycle slot and a monitored 68-cycle slot
       with every sync 16 cycles early: the sync between the two fetches
       moved the monitored slot's take to the cycle of the short slot's
       take, three cycles before its word was read, and the slot was
       stepped over without a record in every frame, with DROPS unchanged.
     - serious
     - Once a slot has been taken on time since the start, a monitored
       slot whose take passed 1 to 31 cycles before its read is taken at
       the read and handed as on time. One sync can bring a take to 3
       cycles before the read, and two syncs to 19. A context taken more
       than 12 cycles late at ``o_b + phi`` of -256 samples is predicted
       after its opening compare and is searched only as a dwell moved
       closer (specification, sections 5.3 and 6.3).
     - Short-slot case (plan run's chain), with slots of 16 and 17 cycles
       and syncs early and at random within 16 cycles.
