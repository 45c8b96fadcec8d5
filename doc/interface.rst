.. ===========================================================================
.. interface.rst    ports, protocols and registers of the dwell tracker
.. ===========================================================================

====================================
Dwell tracker interface
====================================

1 Sample stream
===============

The sample input is an AXI4-Stream slave without ``tready``. Every cycle with
``smp_tvalid`` high carries four samples, and a cycle with ``smp_tvalid`` low
counts as four zero samples, so the block's time base never stops. Lane p
(0 to 3) is ``smp_tdata[16p+15:16p]``, I in the low byte and Q in the high
byte, in two's complement. Lane 0 is the earliest sample of the beat.

``smp_frame_sync`` is sampled in every cycle. A rising edge marks the first
beat of a hopping frame. It is expected as a one-cycle pulse.

2 Record stream
===============

Records leave on an AXI4-Stream master on clk_fab, 32 bits wide, four beats a
record, with ``rec_tlast`` on the fourth. A beat is transferred in a cycle with
``rec_tvalid`` and ``rec_tready`` both high. Once ``rec_tvalid`` is high,
``rec_tdata`` and ``rec_tlast`` hold until the transfer. ``rec_tready`` may be
low for any time. Records leave in the order in which they were written.
A record is never repeated, and none is cut except by ``rst_fab_n``.

``viol_flag`` is a clk_smp output. It is set by the edge that writes the
last word of a record into the dwell log when the record has a violation of
a class that is not masked in LOOP, so it is high from the cycle after that
write. The write is not seen at the ports, but its cycle follows from the
samples. Cycle c is taken as the one whose beat the block captures at the
edge that ends it, c_p as the cycle of the beat with the dwell's last
payload sample H* + 4 len - 1, and c_s as that of the beat with its last
correlation sample P + 2L + 63 (specification, sections 4.5 and 6.3). The
latencies are given below.

=========================================== ==============================
Event                                       clk_smp cycle
=========================================== ==============================
Last word of the record written             c_p + 14 or c_s + 17,
                                            whichever is later; c_p + 16
                                            for a slot of 21 to 24 cycles
Last word of a record that waits for the    that record's last word + 9
record before it
``viol_flag`` and STATUS bit 6 high         the write's cycle + 1
=========================================== ==============================

Records are written in dwell order, and up to four dwells wait for their
payload ends at once (specification, section 7.3).

The flag stays set until a write of CTRL bit 1 or a reset of clk_smp
(specification, section 7.1).

A record that finds both dwell log banks held by the reader is dropped and
counted in DROPS. A dropped record sets neither ``viol_flag`` nor STATUS bit 6,
whatever violations it carries, because only a record written into the log
sets the flag. At a reset of ``rst_fab_n`` the records of a bank that had
not been acknowledged by the reader are counted in DROPS too. This includes a
bank handed over in the two to three clk_smp cycles before clk_smp sees the
reset. The records of acknowledged banks that had not started on the stream
are lost and not counted. The records counted or lost at a reset of
``rst_fab_n`` had been written, so each of them with an unmasked violation
has already set the flag.

3 Register port
===============

3.1 Protocol
------------

The register port is a four-phase request and acknowledge on clk_cfg.

#. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and holds them all until ``cfg_ack`` is high.
#. The block performs the access and raises ``cfg_ack``, with a read's data
   on ``cfg_rdata``. ``cfg_rdata`` is 0 except while ``cfg_ack`` is high for a
   read.
#. The host lowers ``cfg_req``. The block then lowers ``cfg_ack``.
#. A new request may start in the cycle after ``cfg_ack`` is seen low.

``cfg_ack`` is withheld while the logic behind the address is in reset
(section 2.3 of the specification) and while a shadow-plan write waits for a
pending swap.

3.2 Register map
----------------

Addresses are word addresses on ``cfg_addr[11:0]``. The table gives every
register and memory window. Addresses not listed read as 0 and ignore writes,
and are acknowledged.

============= ========== ======= ==================== ==================================================
Address       Name       Access  Domain behind it     Contents
============= ========== ======= ==================== ==================================================
0x000         ID         R       clk_cfg              0x4457_0101; bits 7:0 are the metal revision
0x001         CTRL       W       clk_smp              bit 0 swap request, bit 1 clear ``viol_flag``,
                                                      bit 2 clear STATUS bits 4 and 5 (applied
                                                      before bit 0); reads as 0
0x002         STATUS     R       clk_smp              see 3.3
0x003         DROPS      R       clk_smp              bits 15:0 records dropped and windows given up,
                                                      saturating (see 2)
0x004         THRESH     RW      clk_cfg, loaded      bits 31:0 detection threshold on M, reset
                                                      0x0040_0000
0x005         LOOP       RW      clk_cfg, loaded      3:0 kp_shift (1), 7:4 ki_shift (4),
                                                      11:8 miss_limit (4), 23:16 tolerance in samples
                                                      (8), 24 illumination mask (0), 25 power mask (0),
                                                      26 timing mask (0); other bits read 0; reset
                                                      0x0008_0441
0x200-0x3FF   PLAN       RW      clk_smp, SRAM        shadow plan word of slot (address - 0x200)
0x400-0x5FF   PATTERN    RW      clk_smp, SRAM        pattern word; beam b at 0x400 + 2b and 0x401 + 2b
0x600-0x6FF   POWER      RW      clk_smp, SRAM        power statistic of beam (address - 0x600)
0x700-0x7FF   TIMING     RW      clk_smp, SRAM        timing statistic of beam (address - 0x700)
============= ========== ======= ==================== ==================================================

A write to an even PATTERN address is kept in a holding register and
acknowledged without an SRAM access. The holding register is in clk_cfg, and
no reset clears it. A write to an odd address then writes
the held word to the even address of that beam and the new word to the odd
address, as one transaction. The host writes the even word first. A read of PATTERN returns the
SRAM word. A write to THRESH or LOOP is acknowledged once clk_smp has taken
the configuration load that it starts.

After a reset of clk_cfg alone, THRESH and LOOP read their reset values while
the datapath keeps the values last loaded, until either register is written.
The restore after a reset of clk_smp alone loads THRESH and LOOP as they read
at that time. When clk_smp is reset after a reset of clk_cfg and neither
register has been written in between, the datapath therefore takes the reset
values of both, with every violation mask clear.

3.3 STATUS
----------

The STATUS bits are listed below.

======= ======================================================
Bits    Meaning
======= ======================================================
0       sequencer running
1       plan valid
2       active plan bank (0 u_plan_a, 1 u_plan_b)
3       swap pending
4       swap done, sticky until CTRL bit 2
5       second swap request absorbed, sticky until CTRL bit 2
6       ``viol_flag``, set after a record with a violation of a class that is
        not masked in LOOP
31:16   frame count, modulo 2^16
======= ======================================================

3.4 Statistics words
--------------------

The power statistic holds the baseline B in bits 23:0 and the detected dwell
count in bits 31:24. The timing statistic holds the beam offset o_b in bits
15:0 and the last timing deviation T in bits 31:16, both signed.

4 Requests that meet
====================

The outcome of each pair of requests that can meet on one address or resource
is given below.

================================================ ================================================================
Requests                                         Outcome
================================================ ================================================================
Register port and datapath on one SRAM port      The datapath goes first. The register-port access waits and
                                                 is acknowledged after it is done.
Shadow-plan write and a pending swap             The write waits until the swap has taken effect, and then lands
                                                 in the new shadow.
Second swap request while one is pending         Absorbed, STATUS bit 5 set.
Pattern write of a beam and a fetch of it        The fetch reads both old words or both new words. The fetch is
                                                 made after the take of the dwell's slot and before its window
                                                 opens (P - 65).
Statistics write and the comparator's update     Applied in some order, each whole. The power statistic's update
                                                 is one locked read and write. The comparator writes only bits
                                                 31:16 of the timing statistic, so the host's offset is kept.
Dwell log bank: writer and reader                A bank belongs to one side at a time. Records that find no
                                                 free bank are dropped and counted.
Configuration load and a running dwell           The load takes effect between two cycles. A dwell whose search
                                                 spans the load can use either value, in order of the cycles.
================================================ ================================================================

5 The 100 MHz grade
===================

The 100 MHz grade (level ``dwelltrack_100``) runs clk_smp at 10 ns and
takes four samples in every cycle, 400 MS/s. Its pins, pin order, ports,
protocols, register map, ID and reset values are those of the 80 MHz
levels in release 1.0's outline. Its record stream, register port and
``viol_flag`` behave cycle for cycle as at 80 MHz: the table gives the
clk_smp latency of each output over release 1.4's at the same clk_smp
period, which the project's grade comparison holds.

========================================= ==================
Output                                    Added clk_smp cycles
========================================= ==================
Record words, their order and fields      0
Write of a record into the dwell log      0
``viol_flag`` and STATUS bit 6            0
DROPS and the other STATUS bits           0
Register-port read data and ``cfg_ack``   0
========================================= ==================

Records leave on clk_fab, which is asynchronous, so only their order and
contents are fixed there. Reacquisition takes 15 cycles, as at 80 MHz, so
the minimum dwell spacing in samples is unchanged.

6 The 1,024-slot derivative
===========================

The 1,024-slot derivative (level ``dwelltrack_plan1024``) holds active and
shadow plans of up to 1,024 slots. It runs clk_smp at 12.5 ns and takes
four samples in every cycle, as the 80 MHz levels do. Its ports,
protocols, reset values and every register and field not named in this
section are those of the 80 MHz levels.

6.1 Registers
-------------

The derivative adds one register window and one LOOP bit, and changes ID,
as the table gives. On the 512-slot levels 0x800 to 0x9FF stay unlisted
(section 3.2), LOOP bit 27 reads 0 and does nothing, and ID stays
0x4457_0101.

============= ========== ======= ==================== ==================================================
Address       Name       Access  Domain behind it     Contents
============= ========== ======= ==================== ==================================================
0x000         ID         R       clk_cfg              0x4457_0201; bits 15:8 are the plan depth code
                                                      (0x01 on the 512-slot levels, 0x02 here), bits
                                                      7:0 the metal revision
0x005         LOOP       RW      clk_cfg, loaded      as in section 3.2, and bit 27 plan depth (0):
                                                      0 for 512 slots, 1 for 1,024 slots; reset
                                                      0x0008_0441
0x800-0x9FF   PLAN_HIGH  RW      clk_smp, SRAM        shadow plan word of slot 512 + (address - 0x800)
============= ========== ======= ==================== ==================================================

PLAN holds slots 0 to 511 and PLAN_HIGH slots 512 to 1023 of the same
shadow plan. PLAN_HIGH is accessed as PLAN is, so a write waits for a
pending swap (section 4). Both windows can be written and read whatever the
plan depth.
LOOP bit 27 reads back as written. It is part of the configuration image
like the violation masks, so a write of LOOP is acknowledged once clk_smp
has taken it, and it is restored after a reset of clk_smp alone
(section 3.2).

6.2 Plan depth
--------------

With LOOP bit 27 clear, slot 511 ends the frame even when its frame_end bit
is clear, and slots 512 to 1023 are never read by the sequencer. The
derivative then gives the outputs of the 512-slot levels at 80 MHz cycle
for cycle, apart from ID and the fields of record word 0 (section 6.3).
With the bit set, frames run up to slot 1023, which ends the frame even
when its frame_end bit is clear. A frame_end bit on an earlier slot ends the frame at that
slot at either depth.

The sequencer takes the plan depth when it starts and at every frame wrap,
which is the take of the slot that ends a frame. A frame therefore keeps
the depth that it began with. A change of LOOP bit 27 while the sequencer
runs takes effect from the first frame that begins after clk_smp has taken
the load. Every frame that begins after ``cfg_ack`` of the LOOP write has
risen runs with the new depth, the frame in progress when the write is
issued keeps the old one, and a frame that begins in between may run with
either.

6.3 Records
-----------

Records keep four words. Word 0 carries the 10-bit slot number, so its
frame count is taken modulo 32. The table gives the two fields that differ
from section 7.3 of the specification. Every other field of every word is
unchanged, and STATUS keeps its frame count modulo 2^16.

====== =============== ================= =========================================
Word   Derivative      512-slot levels   Field
====== =============== ================= =========================================
0      14:5            14:6              slot number
0      4:0             5:0               frame count, modulo 32 (derivative) or
                                         64 (512-slot levels)
====== =============== ================= =========================================
