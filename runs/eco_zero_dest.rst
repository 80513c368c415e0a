====================================
ECO for integer register 0 (run E1)
====================================

Run E1 tries the layout ECO for integer register 0 (specification, section Integer register 0)
on B7's final database. B7 is the best routed database, not a closed one: it carries the router
markers and the timing misses that ``signoff/pending`` lists, so E1 shows what the ECO changes and
what it costs, not a signed-off result.

Logic change
============

The RTL patch (``eco/rtl.patch``) changes one line of ``rename_stage1.sv``: each lane's
destination valid bit becomes ``bit6 & |bits[5:0]`` at R0's input. On the database the script
found each queue macro's read data by name and traced bit 6 before editing::

  zero_dest: destination valid reaches 43 register inputs through 209 cells, all in R0 and the prefix counts
  zero_dest: lane 0 4 loads moved to core.stage1.queue_dest_valid\[0\]
  ...
  zero_dest: 20 new, moved or resized cells, 130 cells beside them, 343 nets to route again

Each lane gained an OR5 and an OA21 (SLVT), and its 3 or 4 loads of bit 6 (R0's uop register bit
and the first gates of the pop counts and offsets) were moved to the gated net. No cell was
removed, resized or moved. ``scripts/count_touched.tcl`` against B7's final database::

  count_touched: 64481 instances in the frozen database, fillers aside
  count_touched: 20 added, 0 removed, 0 resized, 0 moved
  PASS touched 20 of 64481 instances (0.03%), limit 2.0%
  PASS macros every macro keeps its master, place and orientation

Timing at the change's endpoints
================================

The 43 endpoints were timed on B7's extracted parasitics, then on global-route estimates before
and after the edit. The difference was added to the extracted slack::

                           before (extracted)   after the edit (expected)
  slow setup                   212.1 ps              36.6 ps
  slow hold                    125.8 ps             115.2 ps
  fast setup                   577.7 ps             493.3 ps
  fast hold                     51.2 ps              51.7 ps

The gate sits on the path from the queue macros' read data to the pop counts, which were the
change's slowest endpoints; they keep 36.6 ps of setup at SS in the estimate. The edit broke no
slew or capacitance limit, so nothing was repaired.

Detailed route
==============

The detailed step routes the 343 touched nets with one router pass (``ROUTE_END_ITER=0``). Over
B7's uncleaned database that pass works on the whole block, as the timing ECO's does, and each
attempt took about an hour on 8 threads beside the sign-off run and CI. Three attempts stopped on
pins of untouched cells that the router found without an access point::

  attempt 1, after 20%:  core.map.entry[60].value[7] D  (net _06585_)
  attempt 2, after 20%:  core.map.entry[14].value[5] D  (net _06077_)
  attempt 3, after 70%:  core.stage1.s1_lane[6].uop[17] SI  (net _01934_)

The script removed each net's wires and ran the router again. The first two pins had already
stopped the timing ECO's pass on the same database, and the script now removes every pin that an
attempt reports (50268cf), not only the first. The fourth attempt was stopped after 7 minutes,
because it could not end, be finished and be signed off in this session. E1 therefore has no
routed database. Its detailed route, finishing, GDS, views, the ECO's sign-off (equivalence
against the synthesized ECO'd RTL, the [frozen] outline, pins and pin order, timing) and the
project's checks on it have not been run. Whether the router finds these pins on a clean route
was not tried, and the ECO is to be made again once a clean route exists.

What was not checked
====================

The gate-level bench on the ECO'd netlist, equivalence, the [frozen] check, the recorded faults of
the touched-instance count (an added buffer set and a moved macro, under ``[[fault]]`` in
``signoff/rename_eco.toml``) and the views were not run, because E1 has no final database. The
count script's passing figures above come from the global step's database.

Run E2: the ECO on B10
======================

E2 is the same script on B10's final database after its timing ECO, which sign-off passes
(runs/backend_sixth_pass.rst). ``make eco-layout-global ZERO_DEST_IN=build/backend_b10
NUM_CORES=4`` took about 10 minutes::

  zero_dest: destination valid reaches 43 register inputs through 206 cells, all in R0 and the prefix counts
  zero_dest: 20 new, moved or resized cells, 130 cells beside them, 357 nets to route again
  zero_dest: every one of the 357 touched nets has a global route
  zero_dest: slow setup expected after detailed routing 24.7 ps
  zero_dest: fast hold expected after detailed routing 100.4 ps
  zero_dest: the change breaks no timing, slew or capacitance, nothing to repair

Timing at the change's 43 endpoints, extracted before the edit and expected after it::

                           before (extracted)   after the edit (expected)
  slow setup                   168.4 ps              24.7 ps
  slow hold                    162.0 ps             175.8 ps
  fast setup                   529.5 ps             440.1 ps
  fast hold                     88.5 ps             100.4 ps

``make eco-count`` on the global step's database against B10's final database::

  count_touched: 64433 instances in the frozen database, fillers aside
  count_touched: 20 added, 0 removed, 0 resized, 0 moved
  PASS touched 20 of 64433 instances (0.03%), limit 2.0%
  PASS macros every macro keeps its master, place and orientation

Detailed route
--------------

The router now gets only the nets without wires (``flow/scripts/eco_route.tcl``): every net that
keeps its wires loses its global route guides first, and they are kept aside in case a net must
be routed again. A trial on B10's routed database (30 nets of two to four pins unrouted by hand,
8 threads) gave track assignment for those nets alone and ended its first pass in 27 minutes with
1,369 markers, 755 of them M1 spacing and 542 M2 spacing, the routed database having its filler
cells in it; the trial was stopped there. E2's detailed step (``make eco-layout``, 6 threads) read
9,565 guides of the 357 touched nets, kept the wires of 63,238 others and ended its first pass in
37 minutes with 5,996 markers: shorts 2,000 (M3 508, M5 516, M4 333), eolKeepOut 1,276, metal
spacing 1,655 (M1 753, M2 590), cut spacing 562, with the wire length from 909,970 to 912,273 um.
An earlier E2 detailed step on a database derived from the timing ECO's first output, which had
lost the router's patches to the extractor, counted 1,600,139 markers at 30% of the first pass,
against 2,171 at the same point here; it was stopped. E2's second pass (pass 1) took 39 minutes and left 1,554
markers, 749 of them M1 spacing and 537 M2 spacing: the shorts and end-of-line markers of the
rerouted nets fell from about 3,300 to under 200, while the M1 and M2 spacing markers stayed.
That route was stopped with the session that ran it.

Cause of the markers that stayed
--------------------------------

``drt::check_drc`` reads the whole database in under 3 minutes (8 threads, 48 GB at its peak on
this 47 GB machine, so it runs alone). On B10's signed-off final database it lists 1,125 markers
(EOL keep-out 307 on M2, metal spacing 81 on M2, 7 on M1), and on E2's global step's database
1,093; neither shows the 750 M1 markers, so they are not in the routed wires as the database
holds them. A run of the ECO's router alone on E2's global step's database, stopped after pass 0
(8 threads, 27 minutes), gave the same 5,996 markers as E2's detailed step, and its report puts
749 of the 753 M1 markers and 553 of the 1,194 M2 markers on clock nets: the trunk nets from the
root to the clock gates and their leaf buffers, at the buffers' and gates' pins, against the
cells' own M1 shapes and the VSS rail. These nets carry the tree stage's non-default rule of double
spacing (``flow/scripts/cts.tcl``). The ECO's router holds a net that keeps its wires to that rule,
and none of these nets is routed again, so the markers cannot fall; the routing stage's router
had accepted the same wires. Sign-off's routing check holds such nets to the LEF's spacing, not
the rule's, and passed on them.

Fix (commit c813849): ``flow/scripts/eco_route.tcl`` takes the non-default rule off every net that
keeps its wires before the router runs and puts it back afterwards (551 nets in E2); a net that
is routed again gets its rule back first. Its wires are unchanged, so the rule is kept in the
database for any later ECO.

E2's detailed route
-------------------

``make eco-layout ZERO_DEST_IN=build/backend_b10 NUM_CORES=12`` from the global step's database
(the router's log, ``7_zero_dest.log``)::

  pass   markers   wall time
  0        4,595   6 min 33 s   (5,996 before the fix, in 27 to 37 min)
  1          248   5 min 56 s
  2          104   38 s
  3            3   20 s
  4            0   9 s

The router ended by itself with no marker after pass 4: 13 min 38 s in all, 29.6 GB at its peak,
wire length 909,970 to 911,950 um. The pass time fell with the markers: the persistent ones had
kept every window of the die busy. The finishing stage and GDS (``make eco-finish eco-gds``) took
about 5 minutes.

Sign-off of the ECO'd database
==============================

``signoff run signoff/rename_eco.toml -D frozen=build/backend_b10 -D eco=build/eco/backend
-D synth=build/eco/synth -j 7 --record`` (about 15 minutes, beside the frozen database's release
run): SIGNOFF PASS rename_eco, 30 passed; not applicable antenna, rebuilt, levels, and record (the
figures were written to ``runs/signoff.csv``). Then the same with ``--release`` (record compared).
Equivalence proves the ECO'd layout's netlist against the ECO'd RTL's synthesis (825 outputs,
5,502 registers, 2,696 macro inputs); [frozen] finds no change in the outline, the pins or the pin
order against B10's final database; the bench on the ECO'd netlist runs ``zero_dest`` among its 12
runs, each from four initial states; ten uops per cycle, decode-to-dispatch 6 cycles and flush 8.

Frozen (B10 SO) against ECO'd (E2 SO), sign-off's figures::

                                    frozen       ECO'd
  setup SS / TT / FF (ps)           +9.4 / +294.5 / +370.0     +13.5 / +294.5 / +372.3
  hold SS / TT / FF (ps)            +6.6 / +10.2 / +6.2        +7.8 / +9.7 / +2.8
  port skew SS / TT / FF (ps)       37.9 / 39.4 / 40.5         41.2 / 42.3 / 43.2
  clock slew at TT (ps)             56.8                       56.8
  IR drop VDD / VSS                 2.51% / 2.44%              2.51% / 2.44%
  worst slew at SS (ps)             313                        314
  power at TT (mW)                  124.78                     124.82
  cell area (um2)                   8,081.7                    8,083.9
  wire length (um)                  909,970                    911,950
  DRC deck, stock-rule markers      41,082                     41,218 (not judged)

The setup and hold changes at the worst paths come from one clock trunk net. Its wires are the
same as B10's (71 wire elements, rule restored), but a rerouted neighbour's net (``net11928``)
now runs beside ``clknet_trunk_4_92`` and adds about 3.8 fF of coupling: the net's extracted
capacitance rises from 17.0 to 19.4 fF, and the clock to the even integer ring macro arrives
3.6 ps later at FF (finishing stage's reports ``6_final_hold_fast.rpt`` of both databases). That
macro is the capture of both the worst setup path (+9.4 to +13.5 ps) and the worst hold path
(+6.2 to +2.8 ps, staging register to its write data). Hold stays positive, so the ECO's script
repairs nothing; the margin is thinner than the frozen database's.

Own checks on the ECO'd database
--------------------------------

``make eco-own-checks ZERO_DEST_IN=build/backend_b10``: the floorplan check passes (utilization
49.0%, SLVT 14.8% of 61,623 cells, 16 chains of 343 and 344 flops, every pin on its edge and in
order), the scan shift passes all 16 chains on the ECO'd netlist, and ``make eco-count`` passes on
the final database (20 added, 0 removed, resized or moved, of 64,433: 0.03%; every macro kept).
The clock report is given in the README with the frozen database's. Its second table takes the
SDC's derates off and checks that each late arrival falls by 3 to 7%; a copy of the script with
``unset_timing_derate`` left out, run on B10's final database at SS, stopped as it should
("core.do_valid$_DFF_P_/CLK arrives at 311.774567 ps with the derates and 311.774567 without
them").

Hand-off views
--------------

``make eco-views ZERO_DEST_IN=build/backend_b10`` wrote the ECO's views into ``build/eco/views``:
GDS, LEF abstract, netlist, pin order, SPEF, the shift SDC, and for the slow, typical and fast
corners a Liberty model and SDC, each corner in a session of its own. They are not committed.
