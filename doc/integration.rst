===============================
Seacoast-REN integration notes
===============================

Seacoast-REN is the ten-wide register rename block of the server core, one per
core. It is a flat hard block with an L-shaped outline. The branch-resolution
unit of the core is placed in its northeast notch, decode to the north and
dispatch to the south. The RTL is frozen. The outline is stated in the
specification (section RTL freeze and outline), and the layout (run B6 on) and
its pin positions follow it. The design is specified in the Seacoast-REN register rename specification and its ports in
the Seacoast-REN interface.

What you must connect
=====================

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Neighbour
     - Ports
     - Edge
   * - Core clock
     - ``core_clk``
     - west
   * - Core reset, synchronous to ``core_clk``
     - ``core_rst``
     - west, north end
   * - Decode
     - ``decode_valid``, ``decode_lane_valid``, ``decode_uop``,
       ``decode_ready``
     - north edge of the west arm
   * - Dispatch
     - ``dispatch_valid``, ``dispatch_lane_valid``, ``dispatch_uop``,
       ``dispatch_credit``
     - south
   * - Reorder buffer
     - ``retire_count``
     - east edge of the lower arm
   * - Branch-resolution unit
     - ``flush_valid``, ``flush_checkpoint``, ``flush_lane``
     - notch inner edges
   * - Status and debug bus
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - west
   * - Scan controller
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west
   * - Power
     - VDD and VSS on the M9 straps
     - bumps over the block

Every input must meet the budget given in the Seacoast-REN interface, section Ports.
The budgets assume a BUFx2_ASAP7_75t_L driving each input and 10 fF on each
output. No output depends combinationally on an input, so you can close the
paths on each side of the boundary separately.

The block uses every metal layer up to M9 (signals on M1 to M7, power grid on M8
and M9). Chip routing must not cross it.

Clocks and reset
================

``core_clk`` is the only clock. It runs at 800 MHz in functional mode and at up
to 100 MHz during scan shift, on the same pin. It must run whenever
``core_rst`` is high, because the reset is synchronous.

``core_rst`` must be synchronous to ``core_clk``. If your reset source is
asynchronous, synchronize it before the block. Hold ``core_rst`` high for at
least one cycle. The block registers it once, so it enters reset one edge after
the first edge that samples ``core_rst`` high.

After the first edge that samples ``core_rst`` low, the block refills its free
lists. It takes 16 edges before the first group can be handed over, and the
register port samples no request before the same edge. Decode can keep a group
waiting through that time. ``decode_ready`` rises when the block is ready.

A reset of the block discards every group it holds, including a group handed
over by decode or taken by dispatch at the edge that first samples
``core_rst`` high. Decode, dispatch, the reorder buffer and the branch-resolution
unit must therefore be reset together with it. After reset, dispatch starts
again with 8 credits and group number 0, and no credit, retire or flush may
refer to a group from before the reset.

Credit contract
===============

The block holds 8 credits after reset, one for each group that the dispatch side
can accept. The block spends one credit for each group that dispatch takes. Dispatch
returns one credit, as one cycle of ``dispatch_credit`` high, for each group
whose slot it frees, and that includes groups discarded by a flush. It must
never return more credits than groups taken. ``dispatch_credit`` is a single
bit, so at most one credit returns per cycle.

For one group per cycle, the credit for a group taken at edge *t* must be
sampled by the block at edge *t*\ +6 at the latest. A slower return costs
throughput but is otherwise legal.

Dispatch must number the groups it takes as the block does: 0 after reset, one
more for each group taken, and g+1 for the group taken after a flush of group g,
all modulo 64. That number is the checkpoint index of the flush port.

Retire contract
===============

``retire_count`` reports the groups, 0 to 3, that the reorder buffer retires in
the cycle. Retire only groups that dispatch has taken and no flush has
discarded, in the order in which they were taken, and never more than are
dispatched and not yet retired. The block reads one retired group per cycle and
keeps the rest in a pending count, so short bursts of three are fine. Tags come
back to the free lists only through retire, so a reorder buffer that stops
retiring will in time stall renaming.

Legal flushes
=============

The branch-resolution unit raises ``flush_valid`` for one cycle with the group
number and the lane of the mispredicted branch. A flush is legal only for a
group that holds a branch, that dispatch took before the edge that samples the
flush, and that has been neither retired nor discarded. The lane must be a valid
lane of the group, and no higher than its surviving lanes if an earlier flush
cut it. The exact rules are in the Seacoast-REN interface, section Flush.

Flushes may come in any cycle, also back to back and during a recovery. A later
flush restarts the recovery. Decode must present the correct path from the
cycle after the flush is sampled, and the block dispatches the first correct
group at most 8 cycles after the flush edge.

Scan
====

The design is full scan with 16 chains. Connect ``scan_in[i]`` and
``scan_out[i]`` to chain *i* of the core's scan network, and drive ``scan_en``
high for shift and low for capture and functional operation. ``scan_en`` opens
every clock gate of the block. Shift at up to 100 MHz, with 5 ns budgets on
every scan port. ``scan_en`` is timed in the ``shift`` constraints with its
budget at every scan flop and clock gate, so you can switch it between the last
shift edge and the capture edge within that budget. The chains are of equal
length within one flop (343 or 344 of the 5,503 scan flops each) and are
stitched after placement, then again leaf by leaf at the clock tree stage, so
their order comes with the scan-inserted netlist. The tree stage's chain report,
``reports/4_cts_scan_chains.rpt`` in the back end's folder, lists each chain's
flops in the order of the delivered netlist.
The ECO for integer register 0 adds no flop and keeps these chains. The kit's scan flop has only an inverting
output, so a chain may invert from input to output. Take the parity of each
chain from that netlist.

Shifting leaves every flop, including the reset register, with pattern data.
Apply a functional reset after scan test and before functional use.

Hand-off views
==============

The views below are produced by ``make views`` from the final database, each
corner's Liberty model in an OpenROAD session of its own (a second corner loaded
would lend the model its delays), from an SDC without a driving cell on the
inputs. ``make eco-views`` writes the same set for the ECO'd design into
``build/eco/views``. Release 1.0.1's views are those that its ``make release``
wrote in run R3, from the frozen level's run B11 with its timing ECO and the
ECO'd level's run E3, both of which sign-off passes (see the README for the runs
and commits). Each SDC names as the reference of the port delays the register
clock pin that sign-off chose on the same database at that corner; the
``shift`` SDC, one file for every corner, names the slow corner's.

=================  ==========================================================
View               Contents
=================  ==========================================================
GDS                the layout
LEF                the abstract, with the L outline, pins and obstructions
Liberty            a timing model for the slow, the typical and the fast
                   corner (the typical one reads the same extraction as
                   the slow one, since the kit has one rule set)
Netlist            the scan-inserted gate-level Verilog
SPEF               the extracted parasitics, one file for each corner
SDC                the ``func`` constraints as each corner's session read
                   them, and the ``shift`` constraints
Pin order          the pins of each edge in order, with their layers
=================  ==========================================================

The timing models are written with the block's clock tree propagated, so every
arc to and from a register carries the tree's insertion delay. From
``scripts/clock_report.tcl`` on each final database with its extraction, in ps:

==============================  ===========================  ===========================
Clock pins                      B11 (frozen), SS / FF        E3 (ECO'd), SS / FF
==============================  ===========================  ===========================
registers, mean (no derate)     300.0 / 195.0                301.4 / 196.0
registers, range (no derate)    268.1-360.6 / 167.1-242.7    268.4-361.1 / 167.7-243.1
macros, mean (no derate)        291.1 / 192.3                293.2 / 193.8
registers, mean (derated)       292.9 / 191.0                294.3 / 191.9
registers, earliest early       242.9 / 152.9                243.8 / 153.5
registers, latest late          378.6 / 254.8                379.2 / 255.2
==============================  ===========================  ===========================

"No derate" is each pin's late arrival with the SDC's on-chip variation derates
taken off; "derated" rows are the arrivals that setup (late, 5% slower) and
hold (early, 5% faster) see, and their mean is that of both. The port
budgets of the interface (section Ports) are taken from the clock at the block's
registers, not at its pin (the SDC names a register's clock pin as the reference
of every port delay). Treat the block's ``core_clk`` pin as a clock sink with
this insertion delay, so that the chip's registers on each boundary path are
clocked together with the block's, and the outside part of the path then has
the budget that the interface gives. The macros' timing and power
come from typical-only models, so every figure that rests on them (macro paths,
macro power and the IR drop near the macros) is an estimate.

Power
=====

The block has one supply pair. The chip feeds each rail from bumps on a 50 um
grid over the block, and the block's grid takes them on its M9 straps (1.44 um
wide, VDD and VSS alternating every 2.5 um, all of them block pins). The IR
analysis assumes the bump map below, with each bump's 16 um pad feeding the M9
straps of its net that it covers. A pad that lies partly off the L-shaped die
feeds only the straps under its part over the die.

=======  ==========================  ==========================
Rail     Columns (x, um)             Rows (y, um)
=======  ==========================  ==========================
VDD      6.4, 56.4, 106.4, 156.4     19, 69, 119, 169
VSS      31.4, 81.4, 131.4, 181.4    19, 69, 119, 169
=======  ==========================  ==========================

Coordinates are from the die's southwest corner. Over the L this gives 14 VDD
and 12 VSS bumps. If the chip's bump grid lies otherwise over the block, the
drop must be analysed again, because a corner of the block 35 um from the
nearest bump of a rail is where the drop peaks. The static IR drop limit is 3%
per rail, measured from the M9 straps under the bumps to the cells. The drop in
the chip's own grid and package up to those bumps is outside this limit and must
be budgeted at chip level, because the two add.

The macro power used for IR analysis is estimated as follows.

==================  =====  ===================  ============
Macro               Count  Power each (mW)      Total (mW)
==================  =====  ===================  ============
fakeram7_64x256     2      2.0 (estimate)       4.0
fakeregfile_64x64   4      1.0 (estimate)       4.0
fakeregfile_32x46   15     0.6 (estimate)       9.0
All macros          21                          17.0
==================  =====  ===================  ============

The grid was sized from sign-off's IR analysis on the placed and routed design
(the Seacoast-REN register rename specification, section IR drop). The macro
powers are estimates, so the drop near the macros is an estimate too.
