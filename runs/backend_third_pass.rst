==========================================================
First routed database and the first full sign-off (B5, B6)
==========================================================

Runs B5 and B6 start from the frozen RTL (bed6943) and the same synthesized netlist. B5 is the
flow of e546047 on the trial outline; B6 is the flow of f0d93b3 on the stated outline. Each has
its own build folder. Both corners are loaded in the flow's sessions; sign-off times each
corner in a session of its own. Figures in ps unless named.

Why the placement changed
=========================

B3's detailed routing (stock router settings, 8 threads) took 101 minutes for its first pass and
left 71,734 markers, spread over M2 to M7 (the router's table after that pass)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1015      0    983      0     67      0     37      0
  EOL                  0   4083      0   1393      0    820      0    189      0     35      0      4
  Metal Spacing      269   1964      0   2878      0   2151      0   1279      0   1027      0     29
  Short                0   6159    322   4455     43   1364     92    600      8    168     23     40
  eolKeepOut           0  18305      0   4490      0   4368      0   1074      0    217      0     53

Its second pass had reached 53,016 markers at 60% after 97 minutes. Global routing had found
no overflow (M2 42%, M3 48% of capacity in B5), so the markers are not a shortage of tracks
between tiles. The cell density over 10 um bins of B5's global-route database (cells other
than taps, over the rows' area in each bin) was read with a short OpenROAD script::

  B5 global route: 189 bins; 103 at 50% or more, 30 at 60%, 12 at 70%, 2 at 80%; highest 89%

The densest bins lie in front of the pin edges of the bottom-right and top-row macros (all
macro pins are on the west edge, M4), where the macros' input buffers and hold buffers gather.
Placement had aimed at 60% density with no gap between cells.

B6 aims at 50% and keeps one free site on either side of every cell in global placement and in
every later legalization (placement, tree, global route, ECO). It also takes the outline stated
at RTL freeze (setting 187.88 um: box 187.866 x 187.92 um, notch 75.114 x 75.06 um).

B6 to global route
==================

- Placement (the flow's own report and ``scripts/check_floorplan.tcl`` on ``3_place.odb``):
  setup +27.7 ps with ideal clocks (P4 on the old settings: +125.7; the worst path is now the
  reset register to ``dispatch_valid``); 46.5% over the L-shaped core (13,044 of 28,061 um2);
  SLVT 16.4%; 16 chains of 343 to 344 flops; every floorplan item passes. The highest 10 um bin
  stands at 54% (B5's placement: 65%, with 87 bins at 50% or more against 5).
- Clock tree: leaves balanced to -11.8 to +53.4 ps about 412.6 ps in four rounds; 2,044 clock
  cells fixed in place. Macros hang later than in B5 (405 to 558 ps, mean 459, against a
  register mean of 413), because the spread placement leaves fewer ungated nets near them; hold
  at the ring and log macros' write data was -132.8 ps before repair. After repair: setup
  +0.9 ps slow, hold -8.9 ps fast (TNS -14.0 ps).
- Global route: no overflow; wire 1,080,859 um (B5: 968,524, +12%); M2 51% and M3 57% of
  capacity (B5: 42% and 48%). Before repair setup -39.7 ps slow; after repair setup +6.0 ps
  slow and hold +0.2 ps fast, with no slew, capacitance or fanout miss.
- Cells after global route: 63,465 standard cells and 21 macros (B5: 61,636), of which 6,213 are
  hold cells (B5: 5,725) and 9,077 SLVT; 2,809 taps.
- Clock report (``scripts/clock_report.tcl``, placement parasitics) on B6's global-route
  database: the port registers' arrivals lie within 52.4 ps of their mean at the slow corner
  (330.1 to 420.4 ps, mean 368.0) and within 45.4 ps at the fast corner, inside the 62.5 ps
  window.

B6 in detail: one pass of the router
====================================

A second pass of B3's router took about 2.5 hours on 8 threads and removed about a quarter of
the markers, so a clean route was out of reach in this pass. B6 is routed with one pass
(``ROUTE_END_ITER=0``, 14 threads) and goes on, markers and all, to extraction, the ECO stage,
GDS and the whole sign-off, so that every check is run once on a routed database. The router's
table after its pass (B5 on the old placement, run the same way, for comparison: 70,328)::

  [INFO DRT-0199]   Number of violations = 53613.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    582      0    726      0     46      0     20      0
  EOL                  0   3358      0    793      0    461      0     78      0     23      0      1
  Metal Spacing      254   1222      0   2028      0   2166      0   1140      0    692      0     12
  Short                0   4096    196   2684     21    835     87    580      8     74     17     27
  eolKeepOut           0  15394      0   2519      0   2217      0    528      0    117      0     38
  [INFO DRT-0267] cpu time = 09:24:35, elapsed time = 00:44:55, memory = 24169.35 (MB), peak = 27141.62 (MB)

The spread placement took the markers down by a quarter (70,328 to 53,613), not by the factor
that a clean route needs. Binned by 10 um, the markers are spread over the whole core (about
190 a bin, with bins of 450 to 590 along the east and south port edges and over the map
entries west of the centre), so they are not a local hot spot.

The supply grid is one cause read from the database: the M2 rails reach the M9 straps through
7,236 stacked vias (``VIA23`` to ``via8_9``, two cuts wide), one at every crossing of a rail and
an M9 strap, so each stack puts a landing on every layer from M3 to M8, about one every 4 um2 of
the core. A short script counted the markers whose centre lies within 0.3 um of a stack's
``VIA34`` (7,127 of them), against points drawn at random over the same box::

  layer  markers  near a stack  random points near a stack
  M2      20,709      13%          7%
  M3       8,570      37%          7%
  M4       6,818      22%          7%
  M5       3,783      18%          7%
  M6         896      74%          6%

So the stacks draw markers on M3 and M6 and, less, on M4 and M5, but most of M2's markers
(end-of-line keep-outs and shorts by the cells' pins) are elsewhere. A grid that steps up
through straps on intermediate layers would take the stacks off M6 and M7 and thin them on M3
to M5; it needs the grid, placement and tree to run again, and is the next pass's first
change, with the pin access on M2 as the second.

B6's ECO stage
==============

The ECO stage extracted B6's routed database and timed it at both corners::

  eco_start: slow setup WNS -24.0 ps TNS -174.7 ps, hold WNS 0.1 ps TNS 0.0 ps
  eco_start: fast setup WNS 302.6 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -14.3 ps
  eco: 163 slew and 0 capacitance misses

Its repair inserted 45 buffers on 34 slew misses, resized 14 cells for setup (35 endpoints, to
+5.5 ps as the repair counted it) and inserted 10 hold buffers (to +5.2 ps), 81 new, moved or
resized cells in all.

- First try: the legalization refused four cells that had been resized in place while held
  (``DPL-0011 Padding check failed``): a wider cell that stays locked breaks the one-site
  padding. Only cells with an unchanged master and place are now held.
- Second try: the router stopped at once with ``DRT-1231`` on
  ``core.stage2.do_lane[2].dispatched[9]$_DFF_P_/D``, a pin of an untouched net. The stage now
  also takes the wires off the nets of the 690 cells within a micron of a changed cell (1,881
  nets) and, should DRT-1231 still stop the router, off that pin's net before it runs again.
- Third try: the router logged the same ``DRT-1231`` but went on, and its pass ran over the
  whole die (10% after 9.5 minutes at 26 GB on 14 threads), because the database it starts from
  still holds B6's 53,613 markers: a pass over a dirty database costs as much as the first
  route. It was stopped, so that the sign-off run could start. B6's final database is its
  routed database without the ECO (``5_3_eco.odb`` copied from ``5_route.odb`` by hand), and
  the ECO's repair is not in it.
- Fourth try, in a folder of its own (``build/backend6e``, not the database of record) and
  left to run on 10 threads: the router logged ``DRT-1231`` at the start of its pass, went on,
  and raised it as an error only when the pass had ended, 40 minutes later. The stage's retry
  then failed to find the pin's cell, because the database keeps the escapes of bus brackets
  in its names (``core.stage2.do_lane\[2\].dispatched\[9\]$_DFF_P_``) and the retry had
  stripped them. The lookup now tries the printed name first; a short OpenROAD script found the
  cell and the pin's net (``core.s1_uop[101]``) that way on B6's final database. The retry
  itself has not run to its end: on a dirty database each retry costs a whole router pass, so
  the ECO stage is only practical on a clean route.

B6's final database and the full sign-off run
=============================================

``finish.tcl`` on B6's routed database (OpenROAD's own extraction, one SPEF per corner)::

  finish: slow setup WNS -24.0 ps TNS -174.7 ps, hold WNS 0.1 ps TNS 0.0 ps
  finish: fast setup WNS 302.6 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -14.3 ps
  finish: 63465 cells, 9077 SLVT (14.3%)

The worst setup path (runs/b6_worst_setup.txt) runs from the reset register through the
flush replay's select logic into a map entry: 1,156 ps of data path after a clock arrival of
408 ps at the reset register, against 1,604 ps at the map entry's gated clock.

``signoff run signoff/rename.toml -D flow=build/flow6 -D backend=build/backend6 --record -j 14``
(signoff 1.6d), with no pending list, took 35 min 46 s and ended::

  SIGNOFF FAIL rename (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

- routing: 51 of 55 items fail, one for each of the router's rules and layers (the markers it
  left) and ``shorts``; no net is open (0 of 65,469).
- lvs: 1,791 shorts traced in the GDS (one joins VDD and VSS through two signal nets).
- drc: 26 judged rules fail, 3,307 markers in the 73 of 361 windows drawn; 37,565 markers in 24
  rules that stock blocks break too are not judged. A short script found 96% of the judged
  markers within 0.25 um of a router marker, against 16% for the same points moved by 3 um.
- ir: VDD 6.50% (45.5 mV), VSS 10.52% (73.6 mV), limit 3%, worst at the top row of queue macros.
  Read from sign-off's voltage files: the cells in the rows above that macro row (y 182 to 185
  um) drop too, 37 mV on VDD and 65 mV on VSS, so most of the drop is not the macros' own; the rows there
  do have rail-to-M9 stacks (143 above y = 176 um, none between 170 and 180). Not yet
  diagnosed further.
- slack: setup -24.0 ps at SS in func (19 of 12,915 endpoints, 174.7 ps in all); hold -2.7 ps at
  TT and -4.6 ps at FF, in both modes. Output setup +14.8 ps. Hold at SS +0.1 ps.
- clocks: 373 of 5,494 register clock pins over 60 ps of slew at TT (worst 184.4 ps). Port
  registers lie within 60.4 ps of their mean at SS (limit 62.5 ps).
  A short script on B6's final database found 87 of 2,044 clock nets with a load over 50 um
  (Manhattan) from their driver and 27 over 100 um. The worst pin's leaf net
  (``clknet_4_14__leaf_core_clk_regs``: 14 free-running registers near (155, 86) um, 29 fF of
  wire) is driven from (76, 26) um, and the registers behind several clock gates (stage one's
  lanes 3, 4 and 9) spread over more than 110 um, so their subtrees are long.
- electrical: 163 pins over 320 ps of slew at SS (worst 392 ps).
- Passed: lock, design, bench, coverage (lines 100%, branches 98.3%), mutants (96.7% and 85%),
  gatesim, size, equiv, rtl (5 of 20,021 compare points on random cycles), structure,
  crossings, placement, macros, grid, parasitics, corners, power (127 mW at TT), sdc,
  constrained, exceptions, goals, faults.

Every failed item is in ``signoff/pending`` with its figure and cause. The same command run
again with that list (``-j 12``, 22 min 19 s) gave the same figures and ended::

  SIGNOFF OPEN rename (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks on B6's final database:

- ``scripts/check_floorplan.tcl``: every item passes; 50.0% over the L-shaped core (14,033 of
  28,061 um2), SLVT 14.3%, 16 chains of 343 to 344 flops. The chain trace first stopped at the
  hold cells on the shift paths, and now passes through them.
- ``scripts/clock_report.tcl`` with the extracted SPEF: port registers within 52.4 ps of their
  mean at the slow corner and 52.3 ps at the fast one.
- ``scripts/scan_shift.sh`` on ``6_final.v``: all 16 chains shift a pattern through, inverted.
- ``scripts/fourstate.sh`` (on the RTL, in Icarus): 9 passed, 0 failed.

The hand-off views were written once from B6 (``make views``): LEF, netlist, pin order, GDS, and
for each corner in a session of its own the Liberty model, the SDC as read and the SPEF.

What the next pass changes, in order: the supply grid (straps between M2 and M9, for the IR drop
and the via stacks), the router's pin access on M2, more router passes, then the ECO stage on a
clean route, the clock tree's leaves near their registers, and the macros' place on the tree.
