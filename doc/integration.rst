.. ===========================================================================
.. integration.rst    integration notes for the dwell tracker macro
.. ===========================================================================

=================================
Dwell tracker integration notes
=================================

1 Macro
=======

``dwelltrack`` is a hard macro on sky130_fd_sc_hd with seven sky130 SRAMs
inside. The chip holds four instances, one per monitored carrier. Signals
route on met1 to met5 inside the macro. The supply pins are the macro's met5
straps (``vccd1`` and ``vssd1``), laid at the chip's strap pitch of 27.2 um,
so the top grid joins them by vias wherever its met5 straps run over the
macro. The die and core sizes are given in section 10.1 of the
specification.

2 Views
=======

``make handoff`` writes the views below into build/handoff/ from the routed
database. Each Liberty view is written in a session that loads one corner
alone, from an SDC without the driving cells of the slow library, so that a
fast view never carries slow clock-to-output figures.

===================================== ==============================================
File                                  Contents
===================================== ==============================================
``dwelltrack.gds``                    layout, SRAMs as the kit's cells
``dwelltrack.lef``                    abstract with pins and obstructions
``dwelltrack.v``                      routed netlist
``dwelltrack_<corner>.lib``           timing view at ss_100C_1v60, tt_025C_1v80
                                      and ff_n40C_1v95
``dwelltrack_<corner>.spef``          extracted parasitics at the same corners
``dwelltrack_func.sdc``,              constraints of the functional and the scan
``dwelltrack_shift.sdc``              shift mode
===================================== ==============================================

Timing paths through the SRAMs rest on the kit's typical-only SRAM view,
with a 10 % derate. Every figure that depends on them is an estimate.

3 Pins and clocks
=================

The pin sides are fixed. Samples and frame sync enter on the west edge
inside the logic band. The record stream, the register port and
``viol_flag`` leave on the east edge, the record stream lowest. The three
clocks, the three resets and the scan pins are on the south edge, in its
middle. Port budgets count from the mean clock arrival at the port
registers, which the trunk report gives for each clock, so the top's clock
tree must deliver each clock pin at the same time as its neighbours' port
registers.

The three clocks are asynchronous to each other. Every crossing inside the
macro is a synchronizer or held data qualified by one, and none needs a
constraint at the top. The resets are asynchronous, active low, and must be
held for at least 200 ns each.

4 Test
======

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock pin runs at
25 MHz, every clock gate is transparent and every reset comes from its pin.
Ten chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are on
clk_smp, chain 8 on clk_fab and chain 9 on clk_cfg. The chain lengths are
in build/flow/reports/scan_chains.txt. In the functional mode both pins must
be held at 0.
