.. ===========================================================================
.. specification.rst    dwell tracker and illumination verifier specification
.. ===========================================================================

=========================================
Dwell tracker and illumination verifier
=========================================

1 Design
========

The dwell tracker monitors one beam-hopping downlink carrier of a satellite
gateway. It takes four complex 8-bit samples in every clk_smp cycle (320 MS/s,
two samples per symbol), finds the superframe start field of each monitored
dwell by differential correlation, measures the dwell's power, tracks the
dwell timing with a second-order loop and checks each dwell against the hop
plan. Every monitored dwell gives a four-word record on a stream in the
clk_fab domain. A request and acknowledge register port on clk_cfg loads the
plan, the header patterns and the beam statistics. The monitor ASIC holds four
instances, one per carrier, so the block is a hard macro with fixed pin sides
and a power grid at the chip's strap pitch.

The block is one level, ``dwelltrack``, implemented flat. It holds seven
SRAMs and about 35,000 placed cells. The correlator length L is the sizing
parameter (``CORR_LENGTH``, 24 to 48 symbols), set to 40 after the first
synthesis (section 11).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Three clocks enter on the south edge, in its middle. They are asynchronous to
each other in the functional mode. The table gives their periods and the
setup uncertainty, which is 3 % of the period. Hold uncertainty is 50 ps on
every clock.

======== ========= ================= ==================================================
Clock    Period    Setup uncertainty Domain holds
======== ========= ================= ==================================================
clk_smp  12.5 ns   0.375 ns          datapath, tracker, comparator, port 0 of all SRAMs
clk_fab  16.0 ns   0.48 ns           record stream, dwell log read port
clk_cfg  50.0 ns   1.5 ns            register port, configuration registers
======== ========= ================= ==================================================

2.2 Modes
---------

Two modes are timed and signed off. In ``func`` the inputs ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, every clock pin runs at 25 MHz
(40 ns), every clock gate is transparent through its test enable and every
asynchronous reset is taken from its pin instead of its synchronizer. Scan is
full scan with ten chains, one group per domain, so no chain crosses a clock:
chains 0 to 7 on clk_smp, chain 8 on clk_fab and chain 9 on clk_cfg.

2.3 Resets
----------

Each domain has its own active-low reset pin (``rst_smp_n``, ``rst_fab_n``,
``rst_cfg_n``). Assertion is asynchronous. Release is synchronized in the own
domain by a two-stage reset synchronizer. Each reset pin is also synchronized
into the two partner domains by a two-stage level synchronizer. Every
handshake between two domains is reset as a pair: while either end's reset,
or its synchronized copy, is asserted, both ends of that handshake are idle.
The toggle of every handshake passes through three synchronizer stages, one
more than the partner reset, and the synchronized partner reset takes
priority over a toggle that arrives in the same cycle. Data that crosses
domains is held in registers without reset, which are loaded only while
their handshake is idle, so an asynchronous reset never changes data that the
other domain is about to capture.

Every reset pin must be held low for at least 200 ns, which is four clk_cfg
periods. That covers three cycles of the slowest partner clock and the two
synchronizer stages of each domain. The same minimum applies when two or
three resets are asserted together. A reset of one domain alone has the
effects given in the table below. SRAM contents are never changed by a reset.

========== ===================================================================================
Reset      Effect when asserted alone
========== ===================================================================================
rst_smp_n  The sequencer, loop, dwell counter, log bookkeeping, drop count, STATUS bits 4
           and 5 and ``viol_flag`` clear. Every record not yet on the stream is lost and not
           counted. A record already on the stream is completed with its ``rec_tlast``. A register-port request to a clk_smp target
           that is in flight is issued again after the reset, so a write can take effect
           twice. ``cfg_ack`` for clk_smp targets and for writes of THRESH and LOOP is
           withheld until the reset has ended. When the reset ends the register port sends the
           configuration and plan state again (section 8.4), and the sequencer restarts
           at the next frame sync with the plan state that clk_cfg last received. A
           swap that took effect less than about ten clk_cfg cycles before the reset
           can therefore be undone.
rst_fab_n  ``rec_tvalid`` and ``rec_tlast`` fall at once, so the record being sent is cut.
           clk_smp sees the reset two to three clk_smp cycles later and then takes back
           every bank handed to the reader. The records of a bank whose handover clk_smp
           has seen acknowledged are lost and not counted, because clk_smp cannot tell how
           many of them were sent. A bank handed over in those two to three cycles, or
           earlier but not yet acknowledged, never reached the reader, and its records are
           added to DROPS. The receiver of the stream is expected to share ``rst_fab_n``
           and to discard a partial record.
rst_cfg_n  The register port and the THRESH and LOOP registers return to their reset values
           and ``cfg_ack`` is low. A request already taken by clk_smp completes there once and
           its acknowledge is discarded. A shadow-plan write that waits for a pending swap
           keeps waiting, and no later request is acknowledged until it has landed. The
           datapath keeps the configuration that it had until THRESH or LOOP is written again,
           or until a later reset of clk_smp restores the reset values from the register port.
           The host must then write both registers, because every configuration load carries
           both.
========== ===================================================================================

No port accepts a transfer while the logic behind it is in reset. Samples are
ignored while clk_smp is in reset, ``rec_tvalid`` is low while clk_fab is in
reset, and ``cfg_ack`` stays low for a clk_smp target while clk_smp is in
reset.

3 Ports
=======

Every port is registered inside the block. The table lists the ports, their
sides and their budgets in the functional mode. Budgets count from the mean
clock arrival at the registers. In ``shift`` every port has 10 ns against the
40 ns cycle.

======================================== ====== ===== ======== ======================
Port                                     Dir    Side  Clock    Budget (func)
======================================== ====== ===== ======== ======================
``smp_tdata[63:0]``                      in     west  clk_smp  input 5.0 ns
``smp_tvalid``, ``smp_frame_sync``       in     west  clk_smp  input 5.0 ns
``rec_tdata[31:0]``                      out    east  clk_fab  output 7.2 ns
``rec_tvalid``, ``rec_tlast``            out    east  clk_fab  output 7.2 ns
``rec_tready``                           in     east  clk_fab  input 7.2 ns
``cfg_req``, ``cfg_we``                  in     east  clk_cfg  input 25 ns
``cfg_addr[11:0]``, ``cfg_wdata[31:0]``  in     east  clk_cfg  input 25 ns
``cfg_ack``, ``cfg_rdata[31:0]``         out    east  clk_cfg  output 25 ns
``viol_flag``                            out    east  clk_smp  output 6.3 ns
``clk_smp``, ``clk_fab``, ``clk_cfg``    in     south          clocks
``rst_smp_n``, ``rst_fab_n``,            in     south          asynchronous
``rst_cfg_n``
``scan_en``, ``test_mode``               in     south all      10 ns in shift
``scan_in[9:0]``, ``scan_out[9:0]``      in/out south all      10 ns in shift
======================================== ====== ===== ======== ======================

The scan ports stand in the RTL with ``scan_out`` tied low until the chains
are stitched. The interface description gives the protocol of each port and the
register map.

4 Signal processing
===================

4.1 Samples and time
--------------------

The dwell counter is a 24-bit counter that clears on ``rst_smp_n`` and
advances by one in every clk_smp cycle, modulo 2^24. It never jumps. The
beat captured at the rising edge that ends the cycle in which the counter
holds c carries samples n = 4c + p for lanes p = 0 to 3. Lane p is
``smp_tdata[16p+15:16p]``, with the in-phase part I in the low byte and the
quadrature part Q in the high byte, both in two's complement. A beat with
``smp_tvalid`` low counts as four zero samples. Sample indices are taken
modulo 2^26.

A frame sync event is a cycle in which ``smp_frame_sync`` is 1 and was 0 in
the previous cycle. The counter value of that cycle becomes the frame origin
(section 5.3). The frame sync is sampled in every cycle, whatever
``smp_tvalid`` is.

4.2 Differential product
------------------------

For every sample n the front end forms the product with the conjugate of the
sample one symbol earlier, x[n] times conj(x[n-2]), and rounds it to 10 bits.

.. code-block:: text

   dI[n] = (xI[n] * xI[n-2] + xQ[n] * xQ[n-2] + 64) >>> 7
   dQ[n] = (xQ[n] * xI[n-2] - xI[n] * xQ[n-2] + 64) >>> 7

The sums are formed exactly in 17 bits before the shift. ``>>>`` is an
arithmetic shift right. dI lies in -254 to 256 and dQ in -255 to 255.

4.3 Correlation and magnitude
-----------------------------

The header pattern of a beam is 64 bits, s_k = bit k, where bit k of the first
pattern word is s_k for k < 32 and bit k-32 of the second word is s_k above.
A set bit stands for -1. For every sample n the correlator forms

.. code-block:: text

   CI[n] = sum over k = 0 .. L-1 of (s_k ? -dI[n-2k] : dI[n-2k])
   CQ[n] = sum over k = 0 .. L-1 of (s_k ? -dQ[n-2k] : dQ[n-2k])
   M[n]  = CI[n]^2 + CQ[n]^2

for all four lanes in every cycle. M is exact (at most 30 bits for L = 48).
The correlation at n covers the header that starts at H = n - 2L + 1 and
ends at n.

4.4 Peak search and detection
-----------------------------

Each monitored dwell has a predicted header start P (section 6). The search
takes every n from P + 2L - 65 to P + 2L + 63, so that the header start
H = n - 2L + 1 lies within 64 samples either side of P. The best position n*
is the earliest n of the search with the largest M. The dwell is detected
when M[n*] is at least THRESH. The measured header start is
H* = n* - 2L + 1. The correlation uses samples P - 65 to P + 2L + 63.

4.5 Power
---------

The meter works on the rounded sample power q[n] = (xI[n]^2 + xQ[n]^2) >> 4,
which is at most 2048. The header energy is the sum of q over the 2L samples
H* to n*. The payload energy is the sum of q from n* + 1 to H* + 4 len - 1,
where len is the slot length in cycles from the plan word (section 5.1). It
saturates at 2^32 - 1. Both energies are taken at n* whether or not the dwell
is detected.

5 Hop plan and sequencer
========================

5.1 Plan word
-------------

The plan holds one 32-bit word per timeslot, up to 512 slots. The fields of a
plan word are listed below.

======= ============ ============================================================
Bits    Field        Meaning
======= ============ ============================================================
31      frame_end    last slot of the frame; the next slot is slot 0
30      monitor      the slot is monitored and gives a record
29:28   class        expected power class: 0 not illuminated, 1 low, 2 nominal,
                     3 high
27:20   beam         beam number, 0 to 255
19:16   reserved     written as 0
15:0    len          slot length in clk_smp cycles, at least 16
======= ============ ============================================================

Slot 511 ends the frame even when its frame_end bit is clear.

5.2 Active and shadow plans
---------------------------

u_plan_a and u_plan_b hold the active plan and the shadow plan. The register
port writes and reads only the shadow. After power-up, and after
``rst_smp_n`` and ``rst_cfg_n`` together, no plan is valid, u_plan_a is the
active bank (so the first plan is loaded into u_plan_b) and the sequencer is
stopped. A swap request (CTRL bit 0) makes the shadow active.
While the sequencer runs, the swap takes effect at its next frame wrap, which
is the fetch of slot 0 of the next frame. While it is stopped, the swap takes
effect at once. Either way the plan becomes valid and STATUS bit 4 (swap done)
is set. While a swap is pending, register-port writes to the shadow plan are
not acknowledged until the swap has taken effect, and a second swap request
is absorbed and sets STATUS bit 5.

5.3 Sequencing
--------------

The sequencer steps through the active plan one slot at a time. The planned
start of slot i of a frame is S_i = O + A_i, where O is the frame origin and
A_i is the sum of the lengths of slots 0 to i-1 of that frame, all in cycles
modulo 2^24.

* The sequencer starts at the first frame sync event while a plan is valid.
  The counter value of that cycle becomes O, and slot 0 is fetched two
  cycles later.
* Slot i is taken at the cycle S_i - 96 (the lead). If it is monitored, its
  context (slot number, plan word, its start as below and the frame count)
  is handed to the tracker, and the gate control opens g_track. Slot i + 1
  is fetched in the cycle after slot i is taken.
* When the slot taken ends the frame, the frame count advances, the next
  slot is slot 0, A restarts at 0 and O becomes O plus the frame's total
  length. A pending swap takes effect here.
* A frame sync event while running is credited to a frame and moves the
  predicted frame starts. Let O be the origin of the frame of the most
  recently fetched slot, and O_1 to O_4 the origins of the four frames
  before it, of which only those begun after the start exist. An
  event at counter value c with c - O_k from -16 to 16 is credited to
  frame k, and an event near none of them to the frame of O. The origin of
  the credited frame and those of every later frame move by the distance of
  c from the credited frame's origin. Slots fetched in later cycles use the
  new O, and a slot fetched in the cycle of the event counts as fetched
  before it. A slot already fetched, and a context already handed to the
  tracker, keep their S_i.
* A slot's word is read two cycles after its fetch. A slot whose S_i - 96
  has passed by then is taken in that cycle. Once a slot has been taken
  at its own S_i - 96 since the start, a monitored slot whose S_i - 96
  passed 1 to 31 cycles before the read is handed to the tracker as one
  taken on time. Every other slot taken late gives no record, among them
  the slots that the start finds past their take.
* A monitored slot is handed with a start checked against the monitored
  slot handed before it since the start, whose handed start is S_p. Let D
  be the sum of the lengths of the slots taken from that slot's take up to
  slot i, counted up to 196 cycles, and d = S_i - (S_p + D), signed,
  modulo 2^24: the distance by which syncs have moved slot i from the
  plan's spacing. If d is from -32 to -17, the slot is handed the start
  S_p + D - 16, and otherwise S_i. Its take stays where the bullet above
  puts it. The slot counts as moved closer when d is negative.

The frame sync is expected within 16 cycles of the frame start that the plan
predicts. Since a slot is taken 96 cycles ahead, the slot fetched last when
a frame starts can belong to a later frame, since it can start a frame
length after the lead, up to four frames later in frames of 33 to 37
cycles, and the sync is credited to the frame that starts. A
frame must last at least 33 cycles, so that no two predicted frame starts
lie within 16 cycles of one sync. A sync far from every start, as after a
swap to a plan of another frame length, re-aligns the frame of the most
recently fetched slot to its own cycle. The tracking run of the testbench
places a sync event in each cycle from 3 before to 6 after a take of a
monitored slot, of an unmonitored slot and of the slot that ends a frame,
and the sync-credit and short-frame cases send on-time, early and late
syncs to frames whose last slot is taken before the frame starts.

6 Dwell timing tracker
======================

6.1 Prediction
--------------

The tracker keeps a phase phi (24 bits, two's complement, 8 fraction bits, in
samples) and a rate rho (24 bits, 12 fraction bits, in samples per detected
dwell). The predicted header start of a monitored slot with beam b is

.. code-block:: text

   P = 4 S + o_b + ((phi + 128) >>> 8)      modulo 2^26

where o_b is bits 15:0 of the beam's timing statistic, a signed offset in
samples. The prediction of a dwell uses the loop state after every earlier
monitored dwell. The sum phi + 128 is formed in 25 bits, without wrapping. The operating range
is ``|o_b + phi|`` up to 256 samples.

6.2 Loop update
---------------

After the search of a dwell ends, its result updates the loop in dwell order.
For a detected dwell with error e = H* - P (-64 to 64):

.. code-block:: text

   rho = rho + ((e << 12) >>> ki_shift)
   phi = phi + ((e << 8) >>> kp_shift) + (rho >>> 4)

using the new rho, both modulo 2^24. The miss count clears. A dwell that is
not detected leaves phi and rho unchanged. If its expected class is not 0 the
miss count advances (saturating at 15), and when it is then at least
miss_limit (not 0) phi and rho clear,
the miss count clears and the record's re-based bit is set. The loop thus
returns to the plan after miss_limit missed dwells in a row.

6.3 Reacquisition
-----------------

From the last correlation sample of a search (P + 2L + 63) at the port to the
updated gate enable for the next dwell takes at most 16 cycles, with one SRAM
read in series. The cycle budget is given below.

=============================================================== ======
Step                                                            Cycles
=============================================================== ======
Port register                                                   1
Differential product (partial products, final add and rounding) 2
Adder trees (carry-save reduction, final add), L up to 48       3
Magnitude and four-lane maximum                                 2
Running peak, its position and detection                        1
Tracker error and loop filter                                   2
Timing offset read from u_stat_timing (address, data)           2
Next predicted start                                            1
Compare and enable at the gate                                  1
Total                                                           15
=============================================================== ======

So two monitored dwells can follow each other when the first sample that the
second correlates (P2 - 65) comes at least 64 samples after the last
correlation sample of the first (P1 + 2L + 63). With equal offsets this is a
slot length of 48 + L/2 cycles (68 at L = 40), the minimum dwell spacing.

The context of a monitored slot waits in the tracker from its take to its
prediction, which follows the peak of the dwell before it. The take is 96
cycles before the start that the slot is handed, or up to 112 for a slot
handed up to 16 cycles after its S_i (section 5.3). With ``o_b + phi`` up
to 256 samples and dwells 52 cycles apart, the minimum spacing less the 16
cycles that frame syncs can take from it, the next four slots can be taken
by then and no fifth, and the tracker holds four contexts.

A slot's S_i takes every frame sync before its fetch, so the syncs between
the fetches of two monitored slots move only the second of them, each by
up to 16 cycles. In a frame of one slot the next frame's slot is fetched a
whole frame before its take, and two syncs can come between. A second slot
that they move 17 to 32 cycles closer is handed 16 cycles closer than the
plan (section 5.3). So the spacing less 16 cycles holds for every frame
sync within 16 cycles of its predicted frame start wherever at most two
syncs come between the fetches of two monitored slots, which is so for
monitored slots less than 84 cycles apart in the plan whenever the frames
around them last at least 64 cycles.

The check counts the plan's distance D up to 196 cycles, the minimum
spacing plus 128 cycles, which is the widest difference between the
offsets of two dwells in the operating range. Two dwells further apart in
the plan keep the spacing less 16 cycles whenever syncs bring them no
closer than 180 cycles. A slot far in the plan from the monitored slot
before it is therefore handed its S_i, whatever syncs came while
unmonitored slots, skipped slots or another plan's frames ran between
them, and the next monitored slot is checked against that S_i.

The same syncs can move a slot's take to its read or before it, because
the slot before it keeps its own start. After a slot of length l, one sync
o cycles early brings the take l - o cycles after the take before, which
is before the read for l of 16 to 18 cycles, and two syncs can bring it
up to 19 cycles before the read. Such a slot is taken at its read with its
record (section 5.3). Its context then waits that much less for its
prediction. With ``o_b + phi`` at -256 samples a slot taken more than 12
cycles late is predicted after its window's opening compare, and it is searched
only as a dwell moved closer, as below. A slot handed closer than the plan
flips a one-bit epoch that the next slot handed carries on, so two dwells
that follow each other differ in epoch exactly when syncs moved the second
closer. While the context of a dwell whose epoch differs
from that of the dwell predicted before it waits in the tracker, and in the
cycle after its prediction, g_fe, g_corr and g_meter do not close: an end of
theirs that falls in that time takes effect in the first cycle after it. If
such a dwell's opening compare, in cycle (P - 69) >> 2, has passed by 1 to
16 cycles when its window is predicted, the window opens at once, and since
its regions have stayed open its search, energies and record are those of
a window opened on time. Any other window whose opening compare has passed
is given up: it gives no record, leaves the loop as it is and advances
DROPS by one. Only dwells whose predictions break the spacing, by the plan
or by a loop update between them, or that three or more syncs between
their fetches move over 32 cycles closer, meet that.

7 Plan comparator and records
=============================

7.1 Checks
----------

After the payload of a dwell ends, the comparator reads the beam's power
statistic and forms the record. The header energy E is compared with the
power baseline B (bits 23:0 of the power statistic).

=============================== ==============================================================
Result                          Rule
=============================== ==============================================================
measured class                  0 if not detected, else 1 if 2E < B, 3 if E > 2B, otherwise 2
illumination violation          detected differs from (expected class not 0)
power violation                 detected, expected class not 0, and measured class differs
timing deviation T              H* - (4 S + o_b) if detected, else 0, 16 bits signed, with
                                the o_b read for the prediction
timing violation                detected and abs(T) greater than the LOOP tolerance
=============================== ==============================================================

``viol_flag`` is set in the cycle after a record is written that has a
violation of a class not masked in LOOP (bit 24 illumination, bit 25 power,
bit 26 timing, 1 masks). The masks in force are those of the cycle in which
the record's last word is written. A masked violation is still recorded in
word 0. The flag stays set until CTRL bit 1 is written, and a mask never
clears it. When a write of CTRL bit 1 and an unmasked violation meet in one
cycle, the flag is set.

7.2 Beam statistics update
--------------------------

A detected dwell updates both statistics of its beam. The power statistic
becomes B + ((E - B) >>> 4) in bits 23:0, clamped to 0 to 2^24 - 1, and its
dwell count (bits 31:24) advances, saturating at 255. The power statistic is
read and written back in one locked access. The timing statistic gets T in
bits 31:16 by a byte-masked write, so the offset in bits 15:0 is never
written by the comparator.

7.3 Record
----------

Each record is four 32-bit words, sent in order with ``rec_tlast`` on the
fourth. The fields of the record are listed below.

====== ======= =============================================================
Word   Bits    Field
====== ======= =============================================================
0      31      detected
0      30      illumination violation
0      29      power violation
0      28      timing violation
0      27      re-based by this dwell
0      26:25   expected class
0      24:23   measured class
0      22:15   beam
0      14:6    slot number
0      5:0     frame count, modulo 64
1      31:16   loop error e, 0 if not detected, signed
1      15:0    timing deviation T, signed
2      31:0    header energy E
3      31:0    payload energy
====== ======= =============================================================

The comparator writes the four words into the dwell log in four
consecutive clk_smp cycles, word 0 first, once both the search result and
the payload energy are in. The last word is written 14 cycles after the
cycle whose beat carries the last payload sample H* + 4 len - 1 (16 cycles
for a slot of 21 to 24 cycles), or 17 cycles after the one whose beat
carries the last correlation sample P + 2L + 63, whichever is later, and
``viol_flag`` is set for the next cycle. Up to four dwells wait for their
payload ends at once. Records are written in dwell order, and a record
whose turn comes while the record before is being written follows it, its
last word 9 cycles after that record's last word, or later while that
record's timing statistic waits for u_stat_timing.

The meter gives each dwell a slot at the first position of its search,
P + 2L - 65. The slot's payload end follows the running peak of the
search, so that an end that comes before the peak is known is measured
too. A dwell's payload ends at most 319 samples after the start 4 S of the
next slot (``o_b + phi`` at 256, e at 64), and the third dwell after that
next one starts its search at least 575 samples after 4 S (``o_b + phi``
at -256 and the minimum spacing), so four slots serve every dwell that the
ranges of sections 4.4 and 6.1 and the spacing of section 6.3 allow. For a slot of 25
cycles or more the total at the end is taken a cycle before the lane totals
reach it; for a slot of 21 to 24 cycles, whose end can lie in the beat
after the peak's, from the lane totals as they reach the lane maximum, two
cycles later. A slot of 20 cycles or fewer has no payload. The reference model leaves this latency open for the expected
records and gives these figures for the checks of exact cycles: the
testbench's watch of the flag's rise after a clear, and the comparison
monitor, which holds every record write of every level to them.

8 Memories and register port
============================

8.1 SRAMs
---------

All seven SRAMs are sky130 macros with one read-write port (port 0) and one
read port (port 1). Every port-0 access is on clk_smp. Read data is
registered next to the macro with no logic in front, one cycle after the
address. SRAM timing rests on a typical-only view and every figure that
depends on it is an estimate.

============== ======================== ============================================ =================
Instance       Macro                    Port 0 (clk_smp)                             Clocked from
============== ======================== ============================================ =================
u_plan_a, b    2 kbyte, 512 x 32        active read by the sequencer, shadow written  free-running
                                        and read by the register port
u_pattern      2 kbyte, 512 x 32        two words per beam (word 2b and 2b+1)         g_track
u_stat_power   1 kbyte, 256 x 32        power baseline, read and updated              g_track
u_stat_timing  1 kbyte, 256 x 32        timing offset read, deviation written         g_track
u_log_a, b     2 kbyte, 512 x 32        record writes; port 1 read on clk_fab         g_track, g_fab
============== ======================== ============================================ =================

Functional accesses have priority over the register port. The register port
reaches the SRAMs only through the arbiter, which withholds ``cfg_ack`` until
its access is done. A beam's two pattern words are written as one
transaction that a pattern fetch never splits, and a fetch reads both words
without a register-port access between them.

8.2 Dwell log
-------------

Records are written four words at a time into the bank being filled, at word
4r to 4r + 3 for record r, so a bank holds 128 records. The writer hands a bank
to the reader when it is full, or when the reader holds no bank and the bank
holds at least one record. The handover is a toggle synchronized each way,
with the record count held stable until acknowledged. Writing goes on in the
other bank if the writer owns it. When both banks are held by the reader, new
records are dropped and counted in DROPS, as is a window given up
(section 6.3). The bookkeeping is free-running, so
a finished bank is handed over in idle too. With ``rec_tready`` high and no
earlier record waiting, a record starts on the stream within 40 clk_fab cycles
after its last word is written.

The reader reads a whole record into a four-word buffer before it raises
``rec_tvalid``, so a record never waits on the SRAM once it has started. It
returns a bank as soon as the last record of the bank has been read into the
buffer, before that record has left. DROPS is not cleared by a read.

8.3 Register-port requests into clk_smp
---------------------------------------

The register port holds the address, write flag and data of a request in
registers without reset and toggles a request flag. clk_smp takes the request
into the arbiter, performs it and returns an acknowledge toggle with the read
data held. Register-port requests open g_track until they are done, so they
are served in idle too.

8.4 Configuration loads
-----------------------

THRESH and LOOP live in clk_cfg. A write to either copies both into a held
image without reset and toggles a load flag. clk_smp takes the image into its
copies in g_track, the violation masks of LOOP among them. A free-running pending bit opens g_track until the load is
taken, so a load in idle takes effect at once. ``cfg_ack`` of the write is given
once clk_smp has taken the load. After a reset of clk_smp alone, the register
port sends the image again together with the plan state (plan valid, active
bank and swap pending), which clk_smp restores. clk_smp reports its plan state
back through a held word and a toggle whenever it changes and after a reset of
clk_cfg. A change of the plan state that takes effect at least 500 ns (ten
clk_cfg cycles) before ``rst_smp_n`` falls is restored after the reset, and a
later change may be restored or undone. After a reset of clk_cfg the register
port holds a copy again 400 ns (eight clk_cfg cycles) after ``rst_cfg_n``
rises. A reset of clk_smp that starts earlier restores either the plan state
that clk_smp had or no valid plan, with STATUS bits 1 to 3 clear and the
sequencer stopped until a plan is loaded and swapped in.

9 Clock structure
=================

clk_smp enters at the south middle and drives one root buffer, which feeds the
gate bank. The four regional gates (g_fe, g_corr, g_meter and g_track, each a
sky130_fd_sc_hd__sdlclkp behind a wrapper) stand at the band's south edge where
the channel between the dwell logs opens, about 480 um from the pin. Each gate
drives a planned trunk of placed clock buffers to tap points in its region, and
the tree builder builds only the leaves below the taps. The free-running logic
and the plan SRAMs' clock pins hang on their own branch, delayed to match the
gated leaves.

clk_fab and clk_cfg each have one regional gate (g_fab in the record stream,
g_cfg in the register port) behind the root buffer of their own pin. The
bounds below hold at ss with 5 % late derate, and the trunk report of
``make signoff`` fails a layout that breaks one of them. Arrival at a gate
counts from its own clock pin.

============================================= ============== ================
Bound                                         clk_smp        clk_fab, clk_cfg
============================================= ============== ================
Pin to regional gate clock pin                at most 0.8 ns at most 0.8 ns
Insertion to every flop and SRAM clock pin    at most 3.5 ns at most 3.0 ns
Skew across the domain                        at most 0.6 ns at most 0.5 ns
============================================= ============== ================

The trunk was planned with 1.7 ns from a clk_smp gate to its taps (1.8 ns
for clk_fab and clk_cfg) and 0.8 ns from a tap to a leaf. That split is an
aim for building the trunk and is not checked, because a netlist does not
mark the taps and the balance delays move time between the two parts. Only
the whole path is bound, by the insertion bound.

9.1 Gate enables
----------------

Every gate enable is a compare of the dwell counter against a target, ORed
with the requests of the region, and is fixed at one cycle with no timing
exception. It is launched at full insertion delay (about 2.8 ns) and captured
at the gate (about 0.6 ns). With 0.65 ns clock to output and 0.44 ns setup of
the gate, the compare, the OR and the wire have about 8.7 ns, so the compares
sit beside the gate bank.

Every gate is also held open while its own domain is in reset, so that each
gated flop takes its reset at a clock edge whatever state it started in. A
region request flop inside a region can only hold its gate open, because it
is not clocked while the gate is shut. Opening always comes from the
free-running logic. The sequencer's lead compare opens g_track 96 cycles before
every monitored slot. The window targets that g_track computes open g_fe,
g_corr and g_meter. Register-port requests, configuration loads and dwell log
handovers open g_track through free-running pending bits.

The free-running clk_smp logic is only what must see every cycle: the frame
sync and tvalid registers, the dwell counter, the sequencer, the enable
compares and their armed bits, the dwell log bank ownership, fill count and
drop count, ``viol_flag``, the pending bits and the synchronizers. At least
85 % of the clk_smp flops sit behind a regional gate.

10 Floorplan
============

Utilization is standard-cell, tap and macro area over core area, measured
after synthesis and scan insertion. The outline is a rectangle of 1.5 to 1
at 45 % starting utilization, fixed at RTL freeze.

10.1 Outline
------------

The outline is derived from the frozen RTL at L = 40. The table gives the
areas that enter it.

====================================== ===============
Item                                   Value
====================================== ===============
Standard cells with their scan twins   372,042 um2
Macros (five 2 kbyte, two 1 kbyte)     1,804,117 um2
Taps, share of the row area            1.64 %
Core area at 45 %                      4,938,035 um2
Core                                   2,721.82 x 1,814.24 um
Die, with a 10 um margin               2,742.06 x 1,836.00 um (5.034 mm2)
Logic band between the macro halos     881 um
====================================== ===============

The core area is (cells + macros) / (0.45 - tap share), and the core width
is 1.5 times its height, both rounded to the placement grid. The utilization
after taps and scan is 45.05 %.

10.2 Macros, pins and grid
--------------------------

Data flows west to east. Macros stand in a north row and a south row with a
logic band between their halos.

.. code-block:: text

   north | u_pattern (R0) | u_plan_a (R0) | u_plan_b (R0) | u_stat_power (R0) |
   band  | front end, meter | correlator | gates, tracker | comparator | register port |
   south | (cells) | u_log_a (MX) | clk | u_log_b (MX) | u_stat_timing (MX) |
         | fab reader strip, 60 um, under both logs                          |

North-row macros are flush with the north edge in R0, so their port-0 data
pins face the band, with 40 um gaps for the port-0 address pins on each
macro's west side. The dwell logs are in MX, 60 um above the south edge, with
a 150 um channel between them for the clock pins and the clk_smp trunk, and a
40 um gap east of u_log_b. u_stat_timing is flush with the south edge in MX.
Each macro has a 20 um halo, and soft blockages cover the channels between
macros. The power grid has met1 rails, met4 vertical straps at 27.14 um and
met5 horizontal straps at 27.2 um. Met5 straps cross the macros, join their
met4 supply pins and run out to the west and east edges, where the chip grid
joins them, since nothing of the chip runs above met5. Signals route on met1
to met5. Static IR drop is at most 3 % per rail with 3 mW per SRAM, with the
met5 straps fed at both ends only.

11 Sizing
=========

The RTL was frozen at L = 40, and the outline of section 10.1 with it.
Later RTL changes need a reason from a report, a review or a failing test.

The correlator length was planned at 32 symbols. The first synthesis at
L = 32 gave 25,243 cells and the first placement 30,133 standard cells before
the clock tree and hold repair. Each symbol adds about 321 cells, against the
plan's estimate of 480. L = 40 brings the placed count, with about 1,500 cells
of clock tree and repair still to come, nearest 35,000. At L = 40 the minimum
dwell spacing of section 6.3 is a slot length of 68 cycles. The first run is
recorded in runs/.

One RTL change followed the freeze: the dwell log control counts the records
of an unacknowledged bank at a reset of ``rst_fab_n`` (section 2.3), for
finding R3-7 of the design review results. The placed count moved from 34,843
to 35,194 with the new placement, and the netlist still fills 45.01 % of the
frozen core.

12 Power
========

Full load is the sustained workload with every slot monitored, dwells at the
minimum length and spacing, and full-scale random samples. Idle is the plan
running with no monitored slot while samples keep arriving. Idle
standard-cell power must be at most 15 % of full load.

From release 1.4, full-load standard-cell power must be at most 85 % of
release 1.3's in each outline, and idle standard-cell power at most release
1.3's. Both releases are measured by one script (make power-report): the
sustained workload on the final netlist, tt_025C_1v80, the extracted
parasitics of the layout, and the full-load window of 4,352 clk_smp cycles.
SRAM power comes from the kit's typical view, is an estimate and has no
target.

12.1 Release 1.3
----------------

Run P1 measured release 1.3 rebuilt from its commit. At full load the
regional gates g_fe, g_meter and g_track pass every edge and g_corr 92 % of
them, so they save nothing there. The table gives the main parts of the
57.58 mW of standard-cell power in release 1.0's outline (59.11 mW compact).

=========================================== ======== ==============================
Part                                        mW       Note
=========================================== ======== ==============================
Flop clock pins                             18.41    6,366 flops, 3.5 uW a quiet one
Leaf clock buffers                          7.99     281 clkbuf_16
Clock trunk                                 4.99     149 clkbuf_16, 241 delay cells
Correlator, without its clock pins          17.77    adder trees on every edge
Meter, without its clock pins               2.61
Control units (tracker to cfg bridge)       4.35     4.17 at their clock pins
=========================================== ======== ==============================

The control units' registers change on at most 1.2 % of the cycles, yet
every one is clocked on every cycle. The correlator's trees and magnitudes
compute on every g_corr edge, while the peak search reads them only in its
128-sample window, and the meter shifts 1,056 flops of sample power on every
edge to delay 48 of them by 19 beats. The SRAMs are selected on at most 3 %
of the cycles and clocked on all of them.

12.2 Measures
-------------

The measures below follow from those figures. Each one keeps the function
at the ports cycle for cycle. The saving of each is measured on the final
layouts and listed in run P2.

===================================== ======== ========================================== ============
Measure                               Flops    Enable                                     Open, full
                                                                                          load
===================================== ======== ========================================== ============
Control register groups, 20 gates     1,206    the group's load condition of release 1.3  0 to 7.1 %
Meter ring, 19 entries of 48 flops    912      the entry's write                          5.3 % each
Meter payload slots, 4 ends           108      the running peak of the slot's dwell       1.7 to 1.8 %
Meter payload slots, 4 totals         128      the slot's capture                         0.3 to 0.4 %
SRAM ports of 7 SRAMs, 9 gates        \-       the port's chip select                     0.05 to 3.8 %
Leaf buffers below the taps           \-       clkbuf_8 of at most 24 sinks
Downsizing after routing              \-       cells with over 0.3 ns of setup slack
===================================== ======== ========================================== ============

The recovery stage after routing downsizes a cell only where every path
through it keeps 0.30 ns of setup slack at ss (0.10 ns in the 100 MHz
grade) and its loads see at most 0.50 ns of transition, then repairs setup
and hold once more. That guard
holds at the moment of each change, not after the repairs that follow: in
run R14 the downsizing left -0.148 ns at ss in release 1.0's outline, the
repair +0.015 ns, and sign-off read +0.078 ns.

The meter line keeps three shifting beats, which the sums read, and delays
the leaving samples through a ring of 19 beat entries, each written once in
19 cycles and read through one multiplexer. The plan words of the sequencer
keep their load condition with no gate: a gate held open would only reload
the SRAM's held output, a fault that the sign-off mutant proof, which leaves
the SRAM out, cannot tell from a real one. The front end, the candidate
registers of the peak search and the running lane totals load on every
edge and stay as they are.

The correlator's delay line (1,560 flops) and its tree stages and
magnitudes (1,084 flops) were first held outside the cycles whose results
the peak search reads, behind five gates open on 76 % and 48 % of the
cycles, which saved about 7 mW. Their registers lie in the taps that set
the latest clk_smp arrival, and a gate there adds a stage to the deepest
branch of the trunk: insertion came to 3.43 ns in release 1.0's outline and
3.43 ns in the compact outline, against 3.32 and 3.25 ns (section 12.4).
The correlator therefore stays as in release 1.3, and full load comes to
about 80 % of release 1.3's in both outlines (run P2).

12.3 Fine gates
---------------

A fine gate is a sky130_fd_sc_hd__sdlclkp_4 behind the fine_gate wrapper,
named ``fg_`` and its register group, inside the unit whose registers it
clocks. Its clock is the unit's clock, so that a gate of a gated region
stands below its regional gate and its registers count as gated. Its test
enable is ``scan_en``, so every fine gate is transparent in shift, as the
regional gates are, while in capture its enable acts, so that scan tests
the enable logic too. Its enable is a register of the same domain or plain
logic of such registers, fixed at one cycle with no timing exception, and
is timed as a clock-gating check in every corner of both modes. The
arbiter takes a register-port request's target and direction into
registers as the request becomes active, so that no chip select, and no
enable of an SRAM port's gate, starts at the held request of clk_cfg.

A group with a synchronous reset or clear keeps its gate open while its
domain is in reset, as the regional gates are held open (section 9.1).

Of the 59 gates, most open on exactly the cycles on which release 1.3
loaded their group, since their enable is that load condition. The meter's
19 ring entries open on fewer, one write in 19, where the line of release
1.3 shifted on every edge. The payload-wait entries and the meter's payload
slots, which release 1.3 did not have, split its payload wait and payload
total, and a slot's end loads with the running peak of its dwell, as the
peak search's best registers do. The gates are of two kinds:

* 30 functional gates, whose registers have no load condition of their own
  behind the gate: the ring entries, the four payload-wait entries, the
  four slot totals, fg_record, fg_best and fg_loop. Held open, they break
  the function, and the testbench catches it.
* 29 power gates, which change nothing at the ports when held open: the
  control groups but those above, the four slot ends and the SRAM ports.
  Held open, they change only power.

An enable held low is a functional fault for every gate, and the
testbench catches each (make check-fine-mutants). The opening check (make
check-gate-opening) counts each gate's open edges in the full-load window
of the RTL workload and fails a gate that opens on more cycles than either
of two bounds: its group's load-enable share in release 1.3 (run P1,
section 7), or for a group that release 1.3 did not have that of the group
whose registers it splits or whose load it shares, and its planned share in
release 1.4, or the share that release 1.8's RTL gives for a gate that
release 1.4 did not have, with 0.5 percentage points of tolerance. For every
power gate the two bounds are equal today; the second keeps a later change
from widening an enable within release 1.3's share. make check-fine-open
holds every gate
open in turn and requires the testbench to fail for a functional gate and
the opening check for a power gate.

12.4 Fine gates in the clock tree
---------------------------------

A fine gate takes the place of a buffer of the planned trunk (section 9),
so that its registers sit no deeper than those of an ungated tap:

* A gate whose registers need several taps heads a branch of its own
  beside its regional gate, in place of that branch's head buffer. A gate
  of more than 48 registers needs several taps only where they span more
  than 700 um, where a tap spans 500 um. Every such gate loads the
  regional gate, and with 500 um nine gates of release 1.8 did so in
  g_track, against four in release 1.7, which put 0.09 ns on every tap of
  the region.
* A gate of up to 48 registers is a tap of its own at the middle of its
  group, fed from its trunk chain as an ungated tap is, and drives up to two
  clkbuf_16 leaves of at most 24 registers each.
* A larger gate of one tap drives a clkbuf_16 tap buffer beside it, and the
  tree builder makes the leaves below that. In the compact outline so does
  a gate whose own leaves would span more than 300 um: a leaf of 24 meter
  ring registers over 425 um read 170 ps of clock slew at tt in release
  1.8's first compact layout.
* An SRAM port's gate stands beside the SRAM's clock pin in place of the
  pin's tap buffer.

Every leaf behind a fine gate has drive 8 or more, so that a spare flop that
a later metal fix adds to the group still sees under 0.4 ns of clock slew
at ss (section 14.5). Leaves below the ungated taps are clkbuf_8 of at most
24 sinks. Trunk cells take the smallest size that keeps 0.15 ns of a tap's
balance in hand, and after routing the balance is trimmed on the extracted
layout. The gate delay is seen by the balance: a tap that comes early gets
delay cells, as in release 1.3.

The insertion delay of clk_smp is held to release 1.3's margins with the
gates counted: at most 3.32 ns in release 1.0's outline (180 ps to the
3.5 ns limit) and at most 3.25 ns in the compact outline (50 ps to its
3.3 ns budget of section 13.5). The trunk report fails a layout over the
bound of its outline. The other bounds of sections 9 and 13.5 stand. The
trunk report lists every fine gate with its clock pin arrival, its
registers' latest arrival and its leaves with their drive.

13 Compact outline
==================

The chip carries four instances of the block in one row. The compact outline
is a derivative that lays out the netlist of release 1.0 (L = 40, section 11)
in a smaller rectangle; release 1.0's outline of section 10 stays as it is.
The outline target of section 10 (1.5 to 1 at 45 %) belongs to release 1.0.
The compact outline has limits of its own, the same as 1.0's but for the die
area, and its own sign-off configuration, layout, runs and hand-off views.

13.1 Requirements
-----------------

* The netlist of release 1.0, unchanged, in a rectangle of die area at most
  3.80 mm2, width over height between 1.3 and 1.7. Scan stitching is a
  layout step (section 13.6), so the chains may differ between outlines.
* Everything else holds as for release 1.0: samples and frame sync on the
  west edge; record stream, register port and ``viol_flag`` on the east
  edge; every clock pin at the south middle; signals on met1 to met5; power
  on met4 and met5 at the chip's strap pitch, the met5 straps running to the
  west and east edges, where the chip feeds them; static IR drop at most 3 %
  per rail with 3 mW per SRAM, fed at the strap ends only.
* Every clock, period, uncertainty, port budget and mode of sections 2 and 3
  and the constraints; clk_smp insertion at most 3.5 ns and skew at most
  0.6 ns, clk_fab and clk_cfg insertion at most 3.0 ns and skew at most
  0.5 ns, to every flop and SRAM clock pin at ss with the 5 % late derate;
  each regional gate's clock pin within 1.0 ns of the clk_smp pin; at least
  85 % of the clk_smp flops behind a regional gate; idle standard-cell power
  at most 15 % of full load (section 12); every gate enable meeting setup
  with no exception (section 9.1); hold met at ss and ff.

13.2 Outline
------------

The macro rows set the width, and the area at the planned utilization sets
the height. A row of the compact width holds three of the 683.1 x 416.54 um
SRAMs, or two of them and the two 479.78 x 397.5 um SRAMs, but never four
large ones or all seven in two rows of the 1.0 arrangement: the north row of
1.0 needs 2,649 um and its south row 2,036 um centred on the clock channel,
which is 2,556 um of width, 1.75 to 1 at 3.80 mm2. The south row is the
binding one, so it sets the core width, and the utilization is chosen at
60 % so that the die stays within 3.80 mm2 with about 1 % to spare.

The table gives the areas that enter the outline.

====================================== ===============================
Item                                   Value
====================================== ===============================
Standard cells with their scan twins   372,173 um2
Macros (five 2 kbyte, two 1 kbyte)     1,804,117 um2
Macros with their 20 um halos          2,105,427 um2
Taps, share of the row area            1.64 %
Core area at 60 %                      3,669,990 um2
South row with channel and halos       2,466.68 um
Core                                   2,466.98 x 1,487.84 um
Die, with a 10 um margin               2,487.22 x 1,509.60 um
Die area                               3,754,707 um2 (3.755 mm2)
Width over height                      1.648
Logic band between the macro halos     554.76 um
====================================== ===============================

The core width is the south row (the four SRAMs, the 100 um clock channel,
one halo between each statistics SRAM and its dwell log, and a site either
side for the snapping of the channel's middle) rounded up to the site grid.
The core height is the core area, (cells + macros - tap share x area of the
macros with their halos) / (0.60 - tap share), over that width, rounded up
to whole rows. The netlist fills 59.99 % of this core, and 60.04 % after
taps and scan.

13.3 Macros
-----------

.. code-block:: text

   north | (blocked) | u_pattern (R0) | u_plan_a (R0) | u_plan_b (R0) | (blocked) |
   band  | front end, meter | correlator | gates, tracker | comparator | register port |
   south | u_stat_power (R180) | u_log_a (MX) | clk | u_log_b (MX) | u_stat_timing (MX) |
         |                     | fab reader strip, 60 um, under both logs |                |

Each SRAM has its port-0 data pins on one long face and its port-0 address
and control pins on its west face in R0, with the port-1 address on the
east face. The arrangement keeps every port-0 face towards the band or a
gap.

* North row, flush with the north edge in R0 and centred, 40 um apart:
  u_pattern, u_plan_a and u_plan_b, the three SRAMs that the sequencer and
  tracker read on every dwell. Their port-0 data pins face the band and
  their control pins the 40 um gaps. The rows west and east of the north
  row, 149 um wide, carry soft blockages, so that global placement puts no
  logic there and no leaf of a regional gate lies beyond the band's corners.
* South row: the dwell logs in MX either side of a 100 um clock channel at
  the middle, 60 um above the south edge for the clk_fab reader strip under
  them, as in 1.0.
* One of the two 1 kbyte SRAMs must take the south-west corner, since no
  other arrangement fits the width. u_stat_power takes it and u_stat_timing
  the south-east corner, beside the register port, because the tracker reads
  u_stat_timing within the 16-cycle reacquisition loop of section 6.3,
  while u_stat_power is read and written by the comparator and the register
  port (sections 7 and 8.1) once a dwell. Its 78 port-0 nets run along the
  band from the south-west corner.
* u_stat_power stands in R180, flush with the west and south edges of the
  core, so that its data pins face north and its control pins face east into
  the gap to u_log_a. u_stat_timing stands in MX, flush with the east and
  south edges, with its control pins west towards u_log_b. Each stands about
  20 um (one halo) from its dwell log. The halos of these pairs overlap, so
  the gaps take no cells and carry only wires: the control pins of
  u_stat_power and u_log_a (19 nets, the clock of u_log_a among them) in the
  west gap, and those of u_stat_timing and the port-1 address of u_log_b (15
  nets) in the east gap. No routing blockage lies there.
* Only the port-1 address and select pins of the statistics SRAMs, which are
  tied, face the west and east edges of the core; their ties route in the
  10 um die margin.
* Each macro has a 20 um halo, and soft blockages cover the channels between
  neighbours of a row. The strip of 79 um between the statistics SRAMs'
  halos and the band takes cells.

The tracker's pattern bank (``u_tracker.pattern``), which fans out to the
adder trees of all four correlator lanes, is placed by timing-driven global
placement at the median of its loads. In 1.0 it stood about 200 um north of
its loads, towards u_pattern, and its paths to the trees were the worst at
ss (+0.288 ns). The lower band of the compact outline brings the bank to its
loads, and the flow reports those paths at placement.

13.4 Pins, grid and feed
------------------------

The pin groups and their edges are those of 1.0. From release 1.3 the
floorplan places every signal pin exactly where release 1.2's compact layout
has it, from a list written out of that layout (flow/pins_compact.tcl, made
by scripts/write_pins.py), because the chips hold those pins and a new
netlist would otherwise move them. The groups are 66 pins on the west edge
(samples and frame sync, within the band), 115 on the east edge (record
stream just above u_stat_timing, register port and ``viol_flag`` above the
record stream), and 28 at the south middle (clocks and resets facing the
clock channel, scan inputs west and scan outputs east of them, within 140 um
of the middle, under the lifted dwell logs). The grid is that of 1.0: met1
rails, met4 vertical straps at 27.14 um, met5 horizontal straps at 27.2 um
running from edge to edge, 54 VDD and 55 VSS straps, each fed at both ends:
108 VDD and 110 VSS feed points. A strap is 9 % shorter than in 1.0, but the
lower die has 20 % fewer straps per rail, and only 21 of them cross the band
where most of the current is drawn, against 32 in 1.0. The drop along the
straps is therefore higher than in 1.0.

13.5 Clock structure
--------------------

The structure of section 9 holds. The clock pins face the channel between
the dwell logs, each drives one root buffer beside it, and the four clk_smp
regional gates stand side by side at the band's south edge where the channel
opens, 509 um above the pins. The clk_cfg gate stands beside them, the
clk_fab gate in the channel at the height of the reader strip. Each gate and
the free-running branch drives a planned trunk of placed clock buffers to its
tap points: flop clock pins grouped by place into taps of at most 300 sinks
and 500 um half perimeter, each SRAM clock pin a tap of its own, at most four
taps under a hub, and a buffer at least every 1,500 um. From release 1.7
the compact outline's clk_smp taps have no hub cell, as the grade's
(section 16.4), and its trunk cells are sized for 0.30 ns of slew: with
hubs and 0.40 ns, release 1.7's netlist put clk_smp insertion at
3.321 ns, over the 3.25 ns of section 12.4. Release 1.0's outline and the
derivative take the same from release 1.8, whose netlist put clk_smp
insertion at 3.251 ns in release 1.0's outline in the layout tool's figure
with hubs and 0.40 ns, where release 1.7's had 3.107 ns, and at 4.15 ns in
the derivative, where a hub drove 0.39 pF of spokes at 0.59 ns of slew.
The tree builder
builds only the leaves below the taps, and early taps get delay buffers to
meet the latest.

A branch is split into at most twelve taps. Where that count still leaves
a tap wider than 500 um, a flop that stands more than 500 um from its tap's
centre gets a tap of its own. In the layout of revision 1 (run c7) the
free-running branch had a leaf tree from the tap at (1,741, 596) um to the
sample-valid register at the west edge, 1,400 um away, which took clk_smp
insertion to 3.546 ns at ss. With its own tap the insertion is 3.247 ns.

The farthest gated leaf lies at a top corner of the band, about 1,230 um
across and 555 um up from the gate bank (1,790 um), against 1,360 um and
880 um in 1.0 (2,240 um). The budgets below hold at ss with the 5 % late
derate and were set from the trunk as built in the compact outline. The
trunk's depth varies from tap to tap with the balance delays, so the budget
after the gate covers the trunk, the balance delays and the leaf tree
together. The clk_smp insertion is planned with at least 0.2 ns to its
3.5 ns limit; the margin is reported per corner. No clock-path slew limit is
set beyond the library's, and the trunk keeps clock slew at every flop
under 0.4 ns at ss. The trunk report of the compact outline fails a layout
that breaks a row of the table. It holds the free-running branch through
the insertion bound, which section 12.4 tightens to 3.25 ns for clk_smp.

============================================= ================ ================
Budget                                        clk_smp          clk_fab, clk_cfg
============================================= ================ ================
Pin to regional gate clock pin                at most 0.45 ns  at most 0.4 ns
Gate clock pin to every leaf                  at most 2.85 ns  at most 2.4 ns
Pin to every leaf of the free-running branch  at most 3.3 ns   at most 2.8 ns
Insertion to every flop and SRAM clock pin    at most 3.3 ns   at most 2.8 ns
Skew across the domain                        at most 0.6 ns   at most 0.5 ns
============================================= ================ ================

The gate enables of section 9.1 are launched at up to 3.3 ns and captured at
the gate at about 0.4 ns, which leaves the compare, the OR and the wire about
7.9 ns with a 0.80 ns clock to output and 0.44 ns of gate setup.

13.6 Scan
---------

Scan flops replace the plain ones after the floorplan, and the chains are
stitched by place after global placement, so each outline has its own chain
map, scan shift check and equivalence run. The ten chains of section 2.2
keep their clocks: eight on clk_smp, one on clk_fab and one on clk_cfg. In
1.0 each clk_smp chain stays behind one regional gate, which leaves the
longest with 973 flops against an even share of 733. In shift every regional
gate is transparent (its test enable is ``test_mode``), so a chain may pass
from one gated branch to another; the compact outline shares the clk_smp
flops over its eight chains in strips along x, cut so that the longest holds
as few flops as the whole segments allow (a flop that feeds only the next
flop of a synchronizer or shift register stays ahead of it). The longest may
exceed an even share by at most 1 % and two flops. Hold between branches in
shift is repaired in the flow, which leaves ``scan_en`` free.

14 Spare cells and metal-only ECOs
==================================

The chip carries four compact instances of the block. Once its masks are
made, a fix to the block must be metal-only. Release 1.2 of the compact
outline therefore places a base of spare cells that such a fix can wire
into the logic. Release 1.0's outline gets no spares.

14.1 Requirements
-----------------

* A metal-only ECO changes no layer up to and including li1, which covers
  every base layer. It also holds met4, via3, via4 and met5, which carry
  the power grid and the upper clock wiring. A fix changes at most mcon,
  met1, via, met2, via2 and met3.
* Spares stand in the compact outline only. Die, core, pins, pin order,
  power grid and feed points are those of release 1.1 (section 13), and
  every target of section 13.1 is met with the spares in.
* Every placed logic cell lies within 150 um (Manhattan) of a spare of each
  function, the spare distance. Section 14.3 names the cells that are not
  held to it.
* The spares take about 1 to 2.5 % of the standard-cell area without taps
  and fill.
* From release 1.3, every control register (the flops of the register port,
  the comparator, the gate control with the flag, and the tracker) lies
  within the spare distance of a repeater spare (section 14.7).

14.2 Mix
--------

The mix is derived from the functions that the netlist uses most. The
table gives the use of each function in release 1.1's compact netlist
(35,210 cells without taps and fill, every drive strength counted) and the
spare that covers it. Cells are those of sky130_fd_sc_hd, named without the
library prefix. Every island holds one cell of each row.

============ ============================ ======== ========== ==============
Function     Uses in release 1.1          Spare    Area (um2) Instance
============ ============================ ======== ========== ==============
Scan flop    sdfxtp 5,723, sdfrtp 622     sdfrtp_2 32.53      spare_NN_dff
Inverter     inv 4,373                    inv_2    3.75       spare_NN_inv
XOR, XNOR    xor2 3,422, xnor2 977        xor2_4   27.53      spare_NN_xor2
Buffer       buf 2,521                    buf_2    5.00       spare_NN_buf
NAND         nand2 2,242                  nand2_2  6.26       spare_NN_nand2
OAI          o21ai 1,268, o22ai 829,      o21ai_4  16.27      spare_NN_oai21
             o221ai 577
NOR          nor2 1,121                   nor2_4   11.26      spare_NN_nor2
AOI          a21oi 645                    a21oi_4  16.27      spare_NN_aoi21
Multiplexer  mux2 3                       mux2_2   11.26      spare_NN_mux2
Tie                                       conb_1   3.75       spare_NN_tie
Island       10 cells                              133.88
============ ============================ ======== ========== ==============

Neither the clock buffers (clkbuf, 1,425) nor the antenna diodes (525) have
a spare, because a fix does not rebuild the clock tree and the diodes carry
no logic. An XNOR is the XOR followed by the inverter. Synthesis maps
most multiplexers into a22o, but the mux2 is kept because an a22o needs an
inverter for the second select. The flop is the scan flop with reset. With
RESET_B tied high it also stands in for the sdfxtp that most registers use.

The full adder (fa, 4,411 uses) and the a22o (1,377) have no spare of
their own. With them the island would take 166 um2 and the spares 3.0 %
of the standard cells at the drive below. A sum bit is rebuilt from two
XOR spares of neighbouring islands and a carry from NAND and AOI spares,
and an a22o from two NAND spares and a third NAND.

The drive of each spare was chosen so that it drives a net of the spare
distance plus a few loads within the 0.75 ns transition limit of the
constraints at ss. The table gives the worst delay and output transition
in ns of each spare, over its arcs and both edges, driving 150 um of met3
and three input pins (fa_1 A, xor2_1 A and sdfxtp_1 D, 12.5 fF in all).
The figures were computed with OpenSTA from the ss Liberty (100 C,
1.60 V), with 0.3 ns of input transition and 0.2 ns at the flop's clock.
The wire enters as a load of 0.215 fF/um (32.2 fF), from the platform's
layer parasitics for met3, the worst of met1 to met3. Its resistance
(0.157 ohm/um) adds less than 2 ps by the Elmore estimate and is left out.

================== ============ ==================
Spare (arc)        Delay        Transition
================== ============ ==================
inv_2              0.387        0.343
buf_2              0.503        0.357
nand2_2            0.437        0.391
nor2_4             0.537        0.482
a21oi_4            0.622        0.548
o21ai_4            0.623        0.562
xor2_4             0.632        0.552
mux2_2             0.974        0.388
sdfrtp_2 (CLK, Q)  0.983        0.357
================== ============ ==================

The flop's delay is that of its falling output, and the rising one takes
0.948 ns. scripts/spare_flop_row.tcl prints the row (make spare-flop-row).

The NOR, AOI, OAI and XOR spares have the drive 4, because at 2 their
transition over the same load is 0.80 to 0.89 ns.

The wire to a spare is driven by a cell of the base layout, which a
metal-only fix cannot resize. Into a buf_2 input 150 um away, inv_1,
a22o_1, fa_1, mux2_1 and sdfxtp_1 stay within 0.75 ns and nand2_1 just
meets it, while the single-drive inverting gates with stacked devices
(nor2_1, o21ai_1, a21oi_1, o22ai_1, o221ai_1, xor2_1 and xnor2_1) reach
1.36 to 1.77 ns and meet the limit only over about 20 um. A fix takes such
a signal from a stronger driver on the same net, or rebuilds the weak gate
from spares. A fix that needs two cells of one function, such as a sum bit
from two XOR spares, spans two islands, up to about 276 um. The ECO stage
times every patch at its routed length (section 14.5).

14.3 Islands, count and place
-----------------------------

The spares stand in islands, each with one cell of every function and its
tie cell. The islands cover every part of the core where cells can stand,
which is the core less the macro halos and the placement blockages (the
blocked pockets beside the north row and the channels between macros). The
clock channel between the dwell logs is the exception among the blockages.
The trunk stands there, so the channel is covered too.

The planner (scripts/spare_islands.py) samples the free area every 5 um,
bins the samples on a 10 um grid and chooses island centres by greedy set
cover, so that every sample lies within 138 um (the plan reach) of an
island. The cover starts from seeds on a diamond lattice, the shape that
tiles the plane with Manhattan circles, and is tried at several offsets of
the lattice. The smallest cover is kept. An island stands on four rows
around its centre, each cell one site from the next, and the tie cell alone
in the middle of its row with a free site either side. Most islands keep
every cell within 12 um of the centre, which brings the plan reach to the
spare distance of 150 um. An island that meets the end of a row segment
starts further west and spreads up to 38 um, and a cell may lie up to 5 um
from the nearest sample. The plan therefore does not bound the distance by
itself: the spare check measures every placed cell of the placed and of the
final layout against the spare distance.

The compact layout of run c6 gives the figures below. The share is taken
of the standard cells of the final layout without taps and fill, the
spares and the cells that the clock tree and repair add included.

=============================================== ===============================
Item                                            Run c6
=============================================== ===============================
Islands                                         78
Cells                                           780 (702 spares, 78 tie cells)
Area                                            10,443 um2
Share of the standard cells (436,952 um2)       2.39 %
Farthest placed cell from a spare of a function 143.4 um
=============================================== ===============================

The islands fall into the regions below. The boxes are in die coordinates
(um) and are bounded by the core, the halos and the blockages. The
register-port corner is the east end of the band, from the west edge of
u_stat_timing's halo, and the clock channel is taken out of the reader
strip.

========================================= ==================== ==================== =======
Region                                    x (um)               y (um)               Islands
========================================= ==================== ==================== =======
Logic band between the macro rows         10.12 to 1,977.32    507.42 to 1,062.18   47
Register-port corner                      1,977.32 to 2,477.10 507.42 to 1,062.18   13
Strip above u_stat_power's halo           10.12 to 489.90      428.38 to 507.42     2
Strip above u_stat_timing's halo          1,977.32 to 2,477.10 428.38 to 507.42     3
clk_fab reader strip under the dwell logs 510.74 to 1,976.94   10.88 to 50.88       10
Clock channel                             1,213.84 to 1,273.84 10.88 to 507.42      3
Total                                                                               78
========================================= ==================== ==================== =======

Two kinds of cell are not held to the spare distance. The flow places
repeaters and clock buffers at SRAM pins inside halos and blocked pockets
(13 cells in run c6, the farthest 339.3 um from a spare), which the islands
do not cover, and tie cells hold the unused SRAM pins. They carry no logic.
A fix on an SRAM input reaches its net at the driver's side in the band,
and a fix on SRAM read data at the loads' side. The spare check requires
every cell in a halo or pocket to be a buffer.

The spare list, with every spare's cell, island, place and tied pins, is a
hand-off view of release 1.2.

14.4 Ties and names
-------------------

Every spare input is tied through its island's tie cell. RESET_B is tied
to HI, and every data, select, clock, scan enable and scan data input to
LO. Every output is unconnected. A spare flop thus has its clock held low
and its reset inactive, and it is left out of the scan chains.

A spare is named spare_NN_FUNCTION, with the island number NN (00 to 77)
and the function name of section 14.2, or rep for the repeater of section
14.7. The tie cell of island NN is
spare_NN_tie and its LO and HI nets are spare_NN_zero and spare_NN_one.

The gates, the tie cells and the tie nets are dont_touch, so that repair
leaves them alone. The spare flops are left free, because the clock tree
builder stops at a dont_touch flop. Every spare is fixed in place (FIXED),
and no later stage moves it. The tie cell keeps one empty site either side,
because conb_1 abutting some cells breaks the poly rule npc.2.

14.5 Metal-only ECOs
--------------------

A fix is written as a patch of spare assignments and pin connections, and
a scripted stage applies it to the routed database. Nets that gain a pin
keep their wiring and get a branch, nets that lose a pin are rerouted, and
new nets are routed. No other net is routed. Every changed net without wire
on a held layer is bound to met1 to met3. A net with such wire would be
routed anew under that bound, so it keeps every wire and takes its branch
in place, and it may not lose a pin, since the router would reroute it. In
run c6, 3,253 of the 40,139 nets have wire on met4 or met5 (3,191 signal
nets), and 11 of the 325 clock leaf nets. A fix that must take a pin off
such a net joins the signal elsewhere, ahead of its repeaters for instance.

The stage compares the shapes of every held layer before and after the
fix, and the nets and cells of the patched layout with those of the base,
and any difference beyond the patch's nets fails it. It then times the
patched layout at ss and ff from its own extraction and refuses a patch
that leaves a negative setup or hold slack, or a slew, capacitance or
fanout violation, and one that leaves an input of a used spare open or a
loaded net without a single driver. No routing room is reserved for fixes
beyond the base layout's adjustments of global routing (45, 35 and 15 % of
met1 to met3). In run c6, 10 gcell edges end over the adjusted capacity
after repair, each with free tracks. Each ECO has its own sign-off
configuration with the limits of the compact outline, in which sign-off's
frozen check holds the base layers, the held layers, the pins and the
outline of the base layout.

A used spare flop takes its clock from the nearest leaf net of the same
clock and regional gate as the register that it copies or joins, and from
release 1.4 of the same fine gate where that register has one (section
12.3). A register behind a fine gate may load on every edge of its gated
clock, so a copy on a leaf of the regional gate alone would load on cycles
where the register holds. The table
gives the delay and slew in ns at the output of a leaf buffer with 20
sdfxtp_1 clock pins and 100 um of wire, before and after one more sdfrtp_2
clock pin and 150 um of wire. The figures were computed with OpenSTA from
the ss Liberty for the rising edge, with met3 wire (0.215 fF/um) and 0.2 ns
at the buffer's input.

============ ========== ========== ===== ========== ==========
Leaf buffer  Delay      With spare Added Slew       With spare
============ ========== ========== ===== ========== ==========
clkbuf_4     0.459      0.571      0.112 0.278      0.429
clkbuf_8     0.367      0.432      0.064 0.173      0.257
============ ========== ========== ===== ========== ==========

The wire to the spare flop's pin adds less than 2 ps. The added delay
reaches every flop of the leaf. If it is the latest leaf of clk_smp, the
insertion of run c6 at ss rises from 3.108 ns to at most 3.22 ns and the
skew from 0.305 ns to at most 0.42 ns, against the limits of 3.5 ns and
0.6 ns. A clkbuf_4 leaf of that size then has 0.43 ns of clock slew, above
the 0.4 ns that section 13.5 keeps at the flops. The stage therefore takes
the nearest leaf with a driver of drive 8 or more within the spare
distance, and refuses the patch where none is. The added delay also moves
the hold of every path into the leaf's flops (by up to 0.053 ns at ff),
which the stage's timing at ff judges.

A used spare flop stays outside the scan chains, so its state can be
neither loaded nor observed by shift. A fault on its D net is captured by
the flop and observed only through its fanout in a second capture cycle,
and its output is uncontrolled in a single capture. The cost is the
stuck-at faults on the flop's data, clock, reset and output pins and the
pin that drives its D net, and on an input and the output of each gate
that it drives, at most 2 x (5 + 2k) faults for k gates. Release 1.1's
compact netlist has 128,745 connected standard-cell pins without the
antenna diodes, about 257,000 stuck-at faults. A spare flop with four
loads costs at most 26 of them (0.01 %). Where the spare flop alone
observes a new cone of logic, that whole cone is unobserved in a single
capture. Full scan then holds for every flop but the used spare flops;
stitching a used flop into a chain is a further metal fix that a patch may
add (scan enable, scan data from the chain's previous flop, and the next
flop's scan data from the spare).

The spares need no entry in the sign-off configuration: a spare flop's
tied clock pin, the spares' constant outputs and their open output nets
pass the structure, constraint, crossing and equivalence checks of run
c6. A patch that copies a register, as drill B does, is compared by
sign-off's equivalence as a cloned register.

After a metal-only ECO the block delivers the changed masks only (mcon to
met3), with a new GDS, netlist, SPEF and Liberty views. The LEF abstract
is unchanged.

14.6 What stays and starting figures
------------------------------------

Release 1.2 keeps the die, core, pins, grid and feed points of release
1.1. Sign-off's frozen check compares the outline, the pins and the pin
order with release 1.1's compact layout, which the sign-off run rebuilds
from its release commit. The table gives the figures of release 1.2.

================================== ==========================================
Item                               Release 1.2
================================== ==========================================
Die                                2,487.22 x 1,509.60 um, as 1.1
Core                               2,466.98 x 1,487.84 um (3,670,471.52 um2),
                                   as 1.1
Pins                               209 (66 west, 115 east, 28 south), as 1.1
Straps and feed points             54 VDD and 55 VSS straps, 108 VDD and
                                   110 VSS feed points, as 1.1
Utilization after taps and scan    60.04 %
Spares                             10,443 um2 (0.28 % of the core)
Starting utilization with spares   60.32 %
================================== ==========================================

The starting utilization with spares is the floorplan's 60.04 % (section
13.2) plus the spares' 10,443 um2 over the core area. The spares add only
their leakage to the power, because their inputs are constant. The power
figures with spares come from the sign-off run and are stated in the
README and the run records.

14.7 Revised base of release 1.3
--------------------------------

The metal-only patch of revision 1 on release 1.2 (run E1) missed the
transition limit because the base has no strong buffer and its islands were
spread over the free core without regard to where control logic changes.
The comparator and flag flops (sdfxtp_1 and sdfrtp_1) had to drive wires of
about 100 um to the nearest islands with their present loads on, and the
drive-2 buffers gave 1.0 to 1.7 ns over wires of 500 to 1,270 um. Release
1.3 revises the base in three ways and keeps the mix of section 14.2, the
spare distance, the share of section 14.1 and the utilization plan of
section 13.2.

* A repeater spare, buf_8 (15.01 um2, spare_NN_rep, input tied low),
  stands in each island that serves control registers.
* Of the smallest covers of the free core that the planner finds, the one
  whose islands stand nearest the control registers (by mean distance) is
  kept, so that the islands are placed by where the control logic sits as
  well as by distance.
* The fewest islands of that cover that put every control register within
  the plan reach of one (138 um, so within the spare distance of the
  repeater itself) carry repeaters, one for each 64 control registers
  nearest to the island and at most four. The spare check requires every
  control register of the final layout to lie within the spare distance of
  a repeater, and no island to hold more than four.

The reach follows from the drive table below, computed with OpenSTA from
the ss Liberty under the conditions of section 14.2 (make repeater-reach).
A fix moves the loads of a weak control register behind the repeater, so
that the register drives only the wire to it. Over the spare distance the
weakest control register, an sdfxtp_1, then stays at 0.59 ns, within the
0.75 ns limit. With a present load of 25 fF left on it (the 90th
percentile of the control registers' nets), it meets the limit only within
about 70 um, which is why the loads move. The repeater itself drives
1,200 um of met3 and three loads at 0.665 ns, more than the longest wire
of run E1 (1,270 um at 0.767 ns is just over).

=========== ============ ============ ==================
Wire (um)   sdfxtp_1     sdfrtp_1     sdfxtp_1 + 25 fF
=========== ============ ============ ==================
50          0.283        0.260        0.640
100         0.436        0.394        0.795
150         0.590        0.527        0.950
200         0.745        0.663        1.105
=========== ============ ============ ==================

The table gives the transition in ns at the register's output into the
repeater's input at the end of the wire.

The share of 64 comes from drill E2 (runs, E2). With one repeater in each
of the 24 islands, the patch of revision 1 took all eight around the
register port and two nets there still found no chain of free repeaters.
The control registers are dense there (164 to 231 of them nearest to each
of three islands, against a mean of 51), and one repeater for each 64
gives those islands four. The 12 repeaters more take 180 um2, which keeps
the spares within 2.5 % of the standard cells.

The layout of revision 1 in the compact outline (run c7) gives the figures
below, at the final layout.

================================================ ==========================
Item                                             Run c7
================================================ ==========================
Islands                                          78, as in release 1.2
Islands with repeaters, repeaters                24, 36
Control registers                                1,224
Farthest control register from a repeater        135.6 um
Spares                                           816 cells, 10,983 um2
Share of the standard cells                      2.48 % (of 443,001 um2)
================================================ ==========================

Drill E2 shows that this base carries revision 1: the RTL of release 1.2 is
laid out in the compact outline on the revised base, and revision 1's patch
is derived and applied by the ECO stage, which meets every slack, slew,
capacitance and fanout limit with met4 and above unchanged (setup
+0.179 ns at ss, hold +0.115 ns at ff, 64 spares of which 11 repeaters).

Release 1.4 keeps this base and judges it on its own cell area, which the
removed hold multiplexers, the recovery's downsizing and the fine gates'
leaves change. Its compact layout (run r13) has 815 spares of 10,968 um2 with 35
repeaters (36 in release 1.3, as the plan follows the control registers'
new places), 2.49 %
of the 440,491 um2 of standard cells, every control register within
132.5 um of a repeater and every placed cell within 143.4 um of a spare of
each function, which the spare check holds to its range of 1 to 2.5 %.

Drill E2 on release 1.4's base, with release 1.2's RTL laid out by release
1.4's flow and the patch derived from release 1.3's RTL, left six pins on
two nets over the 0.75 ns transition limit (run r13). Its spares stand
where they stand in release 1.3's drill base, but the logic around them
differs, so the patch places its gates in other islands. Two spare gates in
one island could not drive their outputs, and one of the island's two
repeaters went to the chain of another net first, so the second gate handed
its loads to a spare xor2, no stronger than itself (1.34 ns). A buf_1 whose
only base load was an idle cell of the old cone kept that cell's wire
beside its tap buffer (0.88 ns). From release 1.5, on a base with
repeaters, the patch script keeps the nearest free repeater beside a spare
gate that cannot drive its own output for that gate's nets, hands a
driver's loads only to a stronger cell, and moves a weak driver's idle
loads behind its tap buffer with the others (run E3). With the base
unchanged, the drill then meets every limit of the ECO stage, with setup at
+0.216 ns at ss, hold at +0.154 ns at ff and the worst transition at 0.68
ns, and uses 62 spares, of which 12 are repeaters, and four freed cells.
Revision 1 of release 1.2's chips does not use this base and stays as
release 1.3 built it.

15 Metal revision 1: violation masks
====================================

While beams are reacquired, timing violations are expected, and the
operator reads them from the records. Each of them still set ``viol_flag``,
so the gateway's interrupt controller was flooded during every
reacquisition. Metal revision 1 lets the host mask each class of violation
from the flag. The records keep every violation bit.

15.1 Function
-------------

The table lists what the revision changes at the ports and registers.

============================ ==================================================
Item                         Revision 1
============================ ==================================================
LOOP bit 24                  masks illumination violations from ``viol_flag``
LOOP bit 25                  masks power violations
LOOP bit 26                  masks timing violations
LOOP reset                   0x0008_0441, as before (masks 0)
``viol_flag``, STATUS bit 6  set only by a violation of a class not masked
ID                           0x4457_0101 (bits 7:0 are the metal revision)
============================ ==================================================

A host that writes 0 to the mask bits keeps the behaviour of revision 0. The
masks read back as written, and the other unlisted bits of LOOP still read
0. They are part of the configuration image (section 8.4): a write of LOOP
is acknowledged once clk_smp has taken the masks, and they are restored with
the rest of the image after a reset of clk_smp alone. Section 7.1 gives the
rule of the flag.

15.2 Implementation
-------------------

The masks take the path of the other LOOP fields. The register port keeps
them in loop_fields[22:20] (reset 0, clk_cfg) and in the held image
image_loop_fields[22:20] (no reset). The tracker takes them into
viol_mask[2:0] in the cycle that it takes the load, on g_track with the
reset of clk_smp, beside the tolerance. The comparator sets ``viol_flag``
from the three violation bits of a record and the masks. The revision thus
adds nine registers and a few gates to the synthesized netlist, and ID's low bit.

In the compact outline the revision is a metal-only ECO of release 1.2
through its spare cells (section 14.5), since the chip's masks below met1
are made, and release 1.3 also lays it out anew on the revised spare base
(section 14.7) for chips whose masks are remade. Release 1.0's outline is
laid out anew from the same RTL.

15.3 Metal-only patch
---------------------

The patch is derived from the netlist of the new RTL by
scripts/eco_patch.py and written as eco/revision_1.tcl. Registers are paired
with the base by name. A data pin has changed where random simulation of
both netlists, every input of a small cone or decision diagrams show it.
Five pins changed (``viol_flag`` and ``cfg_rdata`` bits 0, 24, 25 and 26)
and nine registers are new. Each changed cone is cut at nets of the base
that are proved equal, and a changed pin is first tried as its old net
joined with one or two of those nets. The cones are mapped onto the spare
functions and assigned to the nearest free spares, a gate that drives a
register beside it. A base net feeds a spare only from a driver that can
carry the added wire (about 20 um for a single-drive inverting gate with
stacked devices, 150 um for another single drive), and longer wires get
spare buffers, with spare xor2s (other input on the low tie) as buffers
too. A used spare flop takes its clock from the nearest leaf of drive 8 or
more under its register's gate (its fine gate where it has one), its reset from its domain's reset tree,
and the place in a scan chain of its gate just ahead of the nearest chain
flop whose scan net has no held wire.

Only 2 of the 78 islands lie within 150 um of the LOOP and image
registers, so the patch takes spares from islands up to about 500 um away.
Six attempts left 7 nets over the 0.75 ns transition limit (run E1). The
seventh estimates every changed net from the ss tables and keeps it under
0.65 ns: it moves the loads of a weak driver behind a buffer beside it,
uses the drive-4 NOR, AOI and OAI spares with tied inputs as inverting
repeaters in pairs, and takes cells of the old cones that the change frees
as buffers and inverters. It uses 69 spares (32 gates, 11 buffers, 17
repeaters and 9 flops) and four freed cells, routes without violations,
keeps met4 and met5, and meets every slack, slew, capacitance and fanout
limit of the ECO stage. Its own sign-off compares it with release 1.2's
layout under the frozen check (section 14.5).

16 The 100 MHz grade
====================

The gateway's wider carriers (200 Mbaud at two samples per symbol) need
400 MS/s, four samples in every cycle of a 100 MHz clk_smp. The grade is a
level of its own, ``dwelltrack_100``, laid out in release 1.0's outline
with its pins and pin order, so that a chip top built for that outline
takes either grade. Its function, register map and ID (0x4457_0101) are
those of release 1.4.

16.1 Requirements
-----------------

The grade's limits differ from release 1.4's in release 1.0's outline as
listed below. Every other target of release 1.4 in that outline holds
unchanged, in every mode and corner.

=================================== ==============================================
Item                                100 MHz grade
=================================== ==============================================
clk_smp period, ss 1.60 V 100 C     10.0 ns, 0.30 ns setup and 0.05 ns hold
                                    uncertainty, 5 % derates
clk_fab, clk_cfg, scan shift        16, 50 and 40 ns, as before
Port budgets                        those of release 1.0 in ns: ``smp_*`` input
                                    5.0, ``viol_flag`` output 6.3, ``rec_*`` 7.2,
                                    ``cfg_*`` 25
Port registers                      at their pins, each within 0.5 ns of the mean
                                    clk_smp arrival, offsets in the trunk report
Reacquisition                       at most 16 cycles (section 6.3)
Gate enables                        one cycle, no exception, launched at full
                                    insertion (section 16.3)
clk_smp insertion                   at most 3.32 ns (release 1.4's bound), held
                                    by the trunk report
Full-load standard-cell energy      at most 5 % over release 1.4's in release
per sample                          1.0's outline, 60.55 mW at 100 MHz
Idle standard-cell power            at most 15 % of full load
SRAM drop power                     3.75 mW per SRAM
Placed cells                        about 38,000
=================================== ==============================================

With the budgets counted from the mean clock arrival, ``viol_flag`` has
3.4 ns from that arrival to its pin and the samples 4.7 ns from their pins
to it, less the offset of their registers.

16.2 Timing at 10 ns
--------------------

Run S1 placed release 1.4's netlist at 10 ns. Before repair 755 endpoints
fail, at worst by 3.03 ns, all in datapath logic: the correlator's adder
trees behind the fanned-out pattern bits, the front end's products, the
meter's payload prefix, the lead and window compares and the loop filter.
The placement's repair closes them (+0.147 ns), and with the tree built
the worst setup slack is +0.026 ns. No register stage is therefore needed
on the reacquisition chain or off it, no computation takes more than one
cycle, and no register is duplicated. The grade keeps the cycle budget of
section 6.3 (15 cycles) and every latency of release 1.4, so every record
field, every gate window and ``viol_flag`` leave on the same clk_smp cycle
as at 80 MHz (interface description, section 5).

The longest chain of the grade is the sequencer's credit of a frame sync
(section 5.3): the window compare, the select of the credited origin and
the add that forms a lead, an origin or a window bias from it, all in the
cycle of the event. The 80 MHz levels take the count into the compares
only in the event's cycle, so that their adders are still between events.
The grade's compares and credited origins take the count in every cycle,
and the event only selects their result. Its layouts of release 1.10 with
the count masked missed 10 ns, and its layout with the count in every
cycle meets it but draws 105.8 % of release 1.4's energy per sample, over
the 105 % of section 16.5, which stays open (run record R28).

16.3 Gate enables
-----------------

At 10 ns every gate enable still has one cycle with no exception and
launches at full insertion, about 3.3 ns. An enable with less than 2.5 ns
of setup slack at 12.5 ns in release 1.4 is formed a cycle early and
registered, so that its gate sees a register and at most an OR, and its
group loads on the same cycles as before. Run S1 lists every gate by
enable slack. The table gives the seven rebuilt enables.

==================== ============ =========================================================
Gates                Release 1.4  Grade
==================== ============ =========================================================
fg_slot, fg_origin   1.045,       take: the lead compare (count equal to lead, or lead
                     1.213 ns     passed) is taken against count + 1 into
                                  ``lead_hit_next`` and ``lead_behind_next``. lead loads
                                  only at the end of a fetch cycle, and the word that take
                                  needs is valid two cycles later, so the early compare
                                  is exact whenever take can be 1.
g_fe, g_corr,        2.844,       open_hit: the tracker registers ``open_match``, count + 1
g_meter              2.462,       against the target of the next cycle (the new target on a
                     2.656 ns     predict). g_fe and g_meter share the compare with g_corr.
fg_best              1.350 ns     cand_wins: each lane's magnitude is compared with the
                                  present candidate and the present best beside the
                                  four-lane maximum, and the winning lane's compare, taken
                                  against the candidate if it wins, else the best, is
                                  registered.
fg_checks            1.814 ns     step 2 of a record: registered as step 1 of a valid
                                  record with no new result in that cycle.
==================== ============ =========================================================

The registers reset to the compare's value at reset (count and its
targets all 0), so the grade's gates open on exactly the cycles of
release 1.4's. The 80 MHz levels keep release 1.4's logic, since only the
grade's design description defines ``DWELLTRACK_100``: their synthesized
netlist is byte-equal to release 1.4's, which stands in place of an
equivalence proof.

16.4 Layout
-----------

The grade uses release 1.0's floorplan, trunk, regional and fine gates,
since no report of run S1 gives a reason to change them: no SRAM, wire
or port path comes within 0.5 ns of failing. Setup is repaired at 10 ns at
placement, after the tree and after routing. The repairs before detailed
routing keep 0.25 ns in hand, since the sequencer's paths read up to
0.3 ns slower in the routed extraction than in the estimates of placement
and global routing, which the routed repair does not win back on paths of
about 40 cells (run record R28). The ECO stage splits each fine-gate leaf
whose registers span more than 280 um in two, the second half behind a new
leaf cell at its centre, since a meter ring leaf of 24 registers over
297 um read 151.5 ps of clock slew at tt. The same bound in the tree
stage, as the compact outline has it, gave ten ring entries tap buffers,
moved the balance and put the sequencer's paths 0.6 ns short. The recovery stage downsizes
a cell only where every path through it keeps 0.10 ns of setup slack at
ss and its loads see at most 0.50 ns of transition (section 12.2), and
repairs setup and hold at ss and ff after it. With the 0.30 ns of the
80 MHz levels, release 1.7's netlist read 105.4 % of release 1.4's energy
per sample, and 104.9 % with 0.10 ns (run P3). The ECO stage then fixes the
last violations on the routed database.

Every signal pin stands where release 1.4's layout of release 1.0's
outline has it (``flow/pins_base.tcl``), and the grade's LEF keeps the
outline and pins of release 1.4's, which the LEF check compares. Four
settings differ from the 80 MHz levels, all for clk_smp insertion. A fine
gate's registers take the fewest leaves wherever those leaves have room,
since the placement at 10 ns spreads some groups, and four leaves of one
group slowed its gate by 0.15 ns. No routed tap may end above the
balance's aim. Trunk cells are sized for 0.30 ns of slew in place of 0.40
ns, since sign-off's extraction read a downsized hub 0.13 ns slower than
the layout tool's. From release 1.6 a group of clk_smp taps has no hub
cell: its trunk chain stops one step short of the group's centre and its
last cell drives the taps, so that a grouped tap stands no deeper than a
lone one, and a tap more than 400 um from its group's centre takes a
chain of its own. Release 1.6's netlist with release 1.5's settings had
put the routed aim at 3.396 ns, set by gates behind hub cells. With those
settings and release 1.4's pins, insertion is 3.125 ns at ss (run G2,
layout G2c), and 3.111 ns in release 1.7's layout (run R19). From
release 1.8 a group whose farthest tap lies more than one step (1,500 um)
from the head keeps one chain cell half way to its centre. Without it a
g_track group whose centre lay just under a step from the head had no
chain cell, the cell beside the head drove a chain of two steps to each
of its taps, and the arbiter's power-word gate came 0.2 ns late, for an
insertion of 3.432 ns in the layout tool's figure; with it 3.234 ns.

16.5 Power budget
-----------------

The budget below was set from release 1.4's measured power (run R14) and
the grade's placed cell area before its first routed layout. Runs G1 and
R15 measure each item: the release layout draws 59.848 mW, 103.8 % of
release 1.4's energy per sample, the setup repair taking about 2.0 mW
over the clock ratio.

================================= ========== ===============================================
Item                              mW         Basis
================================= ========== ===============================================
Release 1.4 at 80 MHz             46.137     run R14, release 1.0's outline
Clock ratio                       +11.534    every dynamic part scales by 100/80
New registers                     +0.3       five free-running flops and their compares
Duplicated registers              0          none
Upsizing by setup repair          +1.3       2.2 % more placed cell area at 10 ns
Total                             59.3       bound 60.55 mW
================================= ========== ===============================================

17 The 1,024-slot derivative
============================

The derivative is a level of its own, ``dwelltrack_plan1024``, whose active
and shadow plans hold up to 1,024 slots. Its design description defines
``DWELLTRACK_PLAN1024``, which the 512-slot levels leave undefined. It
keeps release 1.5's 80 MHz design in everything else: clk_smp at 12.5 ns,
four samples per cycle and reacquisition in 15 cycles. Each plan bank takes
two 2 kbyte macros, so the derivative holds nine SRAMs.

17.1 Function
-------------

LOOP bit 27 sets the plan depth, PLAN_HIGH (0x800 to 0x9FF) holds slots 512
to 1023 of the shadow plan, ID reads 0x4457_0201 and record word 0 carries
a 10-bit slot number beside the frame count modulo 32. The interface
description, section 6, states each of them and when a change of the depth
takes effect. The rules of section 5 hold for every slot, with slot 511 or
slot 1023, by the depth in force, in place of slot 511 in section 5.1. With
LOOP bit 27 clear, its reset value, the derivative behaves as the 512-slot
levels, so a host's 512-slot plan whose slot 511 has frame_end clear never
runs into the stale words of the upper half.

17.2 Implementation
-------------------

Each plan bank is a sram_1024x32 wrapper of two sram_512x32, ``u_low`` for
slots 0 to 511 and ``u_high`` for slots 512 to 1023, so the macros are
``u_plan_a/u_low/u_macro`` and so on. Address bit 9 selects the macro. The
chip select of ``u_low`` is the bank's select with bit 9 low, and that of
``u_high`` the bank's select with bit 9 high. Each macro keeps the port-0
fine gate of its own wrapper (``fg_port0``), which only its chip select
opens. With a 512-slot depth the sequencer never reads ``u_high``, which is
then clocked only by register-port accesses. Port 1 of both macros is tied
off, as on the 512-slot plans. The two added port gates bring the fine
gates to 51.

Read data is registered next to each macro with no logic in front. A read
flag per macro, taken at the address edge from the macro's chip select and
write enable, loads that macro's 32-bit word register (``low_word`` or
``high_word``) at the next edge. The select register ``word_high`` is
loaded at the same edge from the flag of the macro read, and a 2:1
multiplexer after the registers gives the bank's word. The select changes
only with the word that it selects, and a read of the other macro in the
next cycle cannot switch a word that the sequencer or the arbiter still
reads. The word reaches the sequencer and the arbiter in the same cycle as
the plan word of the 512-slot levels, and the word registers keep their
load condition with no gate, for the reason given in section 12.2. These
registers replace ``plan_a_word`` and ``plan_b_word`` of the gate control.

The register port keeps LOOP bit 27 beside the masks in its fields and held
image, and the tracker takes it into ``long_plan`` (reset 0, on fg_config
with the reset of clk_smp) in the cycle that it takes the load. The
sequencer copies ``long_plan`` into ``long_frame`` (reset 0, on fg_slot) at
its start and at every frame wrap, where ``fetch_slot`` returns to 0, so a
frame keeps the depth that it began with. A slot ends its frame when bit 31
of its word is set or it is the last slot of the depth in force, slot 1023
with ``long_frame`` set and slot 511 with it clear.

The define changes the modules as listed below. The package sets
``SLOT_WIDTH`` (10 against 9), ``FRAME_WIDTH`` (5 against 6) and
``LOOP_WIDTH`` (28 against 27), which every module below takes.

================ ============================================================
Module           Change under ``DWELLTRACK_PLAN1024``
================ ============================================================
dwelltrack_pkg   slot, frame count and LOOP widths
dwelltrack       u_plan_a and u_plan_b as sram_1024x32, 10-bit plan addresses,
                 ``long_plan`` from the tracker to the gate control
sram_1024x32     the two macros, their read registers and the select (new)
gate_control     10-bit ``fetch_slot``, plan words taken from the banks,
                 ``long_frame`` and the frame end of the depth in force
sram_arbiter     PLAN_HIGH decoded with PLAN, address bit 11 as slot bit 9 of
                 a shadow access, registered with the request's target, no
                 shadow-read flag
register_port    ID 0x4457_0201, LOOP bit 27, requests up to 0x9FF sent to
                 clk_smp
cfg_bridge_smp   28-bit LOOP image
tracker          ``long_plan``, 10-bit slot and 5-bit frame count in the
                 context
comparator       10-bit slot and 5-bit frame count in the record
================ ============================================================

Synthesis gives the derivative 28,284 cells, 6,467 of them registers,
against 27,752 and 6,394 for the 80 MHz netlist of the 512-slot levels. The
table gives the 73 added registers by cause.

=========================================== =========
Cause                                       Registers
=========================================== =========
Read registers, flags and select, two banks +68
LOOP bit 27 in field, image, copy, depth    +4
Slot bit 9 (6) less frame count bit 5 (5)   +1
Total                                       +73
=========================================== =========

The other 459 cells are logic, about 130 of them the load and select
multiplexers of the read registers. At release 1.4's ratio of placed to
synthesized cells (36,273 to 27,752) the derivative places about 37,000
cells, against a ceiling of 74,000. The 512-slot levels define nothing new,
and their synthesized netlists are byte-equal to those of commit 4d553da,
the RTL before the derivative, which stands in place of an equivalence
proof for them.

The arbiter takes PLAN_HIGH's window bit into a register with the
request's target, as it takes the target and the direction, so that the
plan macros' chip selects, which open their port gates, start at clk_smp
registers alone. Taken straight from the held clk_cfg address, the bit had
reached the four gate enables through the crossing's exceptions, and the
own gate-enable check failed on them (run L1).

17.3 Outline
------------

The derivative's outline follows the rule of section 10: utilization is
standard-cell, tap and macro area over core area after synthesis and scan
insertion, 45 % at the start, and the macro rows set the width where they
bind. It was derived from the derivative's first synthesis (28,284 cells)
and is fixed at its RTL freeze. The table gives the areas that enter it.

====================================== ==================================
Item                                   Value
====================================== ==================================
Standard cells with their scan twins   379,140 um2
Macros (seven 2 kbyte, two 1 kbyte)    2,373,194 um2
Taps, share of the row area            1.64 %
Core area at 45 %                      6,243,258 um2
North row with its five 40 um gaps     3,412.18 um
Core                                   3,412.28 x 1,830.56 um
Die, with the 10 um margins            3,432.52 x 1,852.32 um (6.358 mm2)
Logic band between the macro halos     897 um
====================================== ==================================

Five large SRAMs and a small one cannot share one row of a 1.5 to 1 core
(about 3,060 um wide), so the core is as wide as the north row, 4 x 683.10
+ 479.78 + 5 x 40 um rounded up to the site grid, and as high as the area
asks, rounded up to whole rows (673). The die stays 3.7 % under the
6.60 mm2 limit. After taps and scan the netlist fills 45.02 % of the core.
The arbiter's register of PLAN_HIGH's window bit (section 17.2) took
synthesis to 28,031 cells, which fill 44.97 % of the frozen core.

17.4 Macros and pins
--------------------

Data flows west to east, as in release 1.0's outline.

.. code-block:: text

   north | . | u_stat_power (R0) | u_plan_a.u_low | u_plan_a.u_high | u_plan_b.u_low | u_plan_b.u_high (R0) |
   band  | front end, meter | correlator | gates, tracker | comparator | register port |
   south | (cells) | u_pattern (MX) | u_log_a (MX) | clk | u_log_b (MX) | u_stat_timing (MX) | (cells) |
         | fab reader strip, 60 um, under both logs                                            |

The north row stands in R0, flush with the north and east edges, with 40 um
gaps between its macros and 40 um west of u_stat_power for that macro's
port-0 control pins. The south row keeps release 1.0's rules: the dwell logs
in MX, 60 um above the south edge, either side of the 150 um clock channel
at the core's middle, and u_pattern and u_stat_timing in MX, flush with the
south edge, 40 um west and east of the logs. Every macro has a 20 um halo,
and soft blockages cover the channels between macros.

u_stat_power stays at the west end of the north row. At the tree stage of
the first placement (run L1) it gave the latest clk_smp tap at 3.238 ns and
a placed setup slack of +0.654 ns, against 3.356 ns and +0.160 ns with
u_stat_power at the east end, where the arbiter's power-word gate then
stood among the north-east SRAMs and set the latest tap. The plan macros'
own trunk (section 17.5) takes their distance.

Every signal pin keeps release 1.4's name, edge and order along the edge,
which release 1.5 kept. The pins are those of release 1.4's layout of
release 1.0's outline: the south pins move 345.00 um east with the clock
channel's middle, the east pins 690.46 um east with the east edge, and the
west pins keep their heights, which lie inside the derivative's band
(507 to 1,405 um). The LEF check holds the derivative's abstract to release
1.4's pin names, directions, edges and order.

17.5 Clock structure
--------------------

The clock structure is release 1.0's (section 9): one root buffer at each
clock pin, the gate bank at the band's south edge above the clock channel
(508.64 um above the pins), a planned trunk of placed clock buffers on met4
and met5 from each regional gate to tap points, leaves below the taps, and
fine gates in the place of trunk buffers (section 12.4). The correlator's
trunk runs west from the gate bank along the band's south edge, past the
halo of u_pattern. Three rules differ from release 1.0, each for a wider
band than release 1.0's:

* The four plan macros' port gates hang on a trunk of their own, with its
  own head beside the gate bank, and each gate takes a chain of its own
  from beside that head. The farthest plan clock pin, u_plan_a.u_low's,
  lies about 2,700 um from the clock pins. On the free branch, as in
  release 1.0, it came at 2.92 ns at the tree stage, and on a trunk of its
  own at about 2.1 ns, so that the plan pins take balance delay and none
  sets the insertion. With one hub over the four gates, that hub drove
  0.43 pF of spokes, and sign-off's extraction read the plan pins 161 ps
  after the layout tool's.
* The register port's clk_cfg registers spread over 2,300 um of the band,
  from the held pattern data near u_pattern to the held write data near
  the east pins, so each clk_cfg tap also takes a chain of its own from
  beside its head, where release 1.0 groups up to four taps on a hub. One
  hub over four such taps drove 0.34 pF at 0.52 ns of slew, and clk_cfg
  insertion read 3.095 ns at ss.
* A fine gate's leaves take at most 20 registers, against 24 in release
  1.0's outline, since a leaf of 23 registers over 128 x 158 um had 155 ps
  of clock slew at tt.

The routed balance aims at each bound less the gap between the layout
tool's extraction and sign-off's. Run L1 measured that gap per domain on
each routed layout, as the trunk report reads the insertion against the
layout tool's own figure at the ECO stage. It reached 161 ps where a long
wire ended at the latest tap, and 16 to 124 ps elsewhere. The table gives
the signed-off layout (l1i).

========= ============= ============== ======== ============= =======
Clock     Layout tool   Trunk report   Gap      Limit         Margin
========= ============= ============== ======== ============= =======
clk_smp   3.276 ns      3.328 ns       +52 ps   3.5 ns        172 ps
clk_fab   2.232 ns      2.274 ns       +42 ps   3.0 ns        726 ps
clk_cfg   2.405 ns      2.437 ns       +32 ps   3.0 ns        563 ps
========= ============= ============== ======== ============= =======

The routed balance set clk_smp at 3.261 ns, 239 ps under its limit, so
more than the largest gap seen is kept in hand. Skew is 0.376 ns (clk_smp),
0.250 ns (clk_fab) and 0.204 ns (clk_cfg) at ss. Every regional gate's
clock pin sees 0.371 ns, and every port register stands within 0.101 ns of
its clock's mean arrival. Release 1.7's layout with the same settings (run
R19) reads 3.375, 2.389 and 2.487 ns of insertion with 0.392, 0.208 and
0.207 ns of skew, regional gates within 0.370 ns and port registers within
0.111 ns.

From release 1.8 the derivative's clk_smp taps have no hub cell and its
trunk cells are sized for 0.30 ns of slew, as in the other levels (section
13.5). The trunk report holds the derivative to the bounds of section 9, with
clk_smp insertion at the 3.5 ns limit. The tighter 3.32 ns of section 12.4
belongs to release 1.0's outline and is not a bound of the derivative.

17.6 Power grid
---------------

The grid is release 1.0's (section 10.2): met1 rails, met4 straps at
27.14 um and met5 straps at 27.2 um, the met5 straps running over the nine
SRAMs onto their met4 supply pins and out to the west and east edges, where
the chip grid feeds them. The derivative has 67 met5 straps of each rail,
25 % longer than release 1.0's (3,432 against 2,742 um), fed at both ends
(134 feed points a rail). With each of the nine SRAMs at 3 mW and the standard cells at the full-load
activity of the sustained workload, sign-off's static analysis reads a
worst drop of 6.2 mV on VDD and 6.15 mV on VSS, 0.34 % of each rail
against 3 % (release 1.0's outline: 0.29 %), so the grid of release 1.0
serves the two added SRAMs unchanged.
