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
The M1 spacing markers, about 750 in the trial, in E2's first pass and in its second, were not
located; M1 is not a routing layer here, so they may lie in the cells' own shapes, and a route
that keeps them will not end by itself. The route was in its third pass when this session's work had
to land, so E2 has no routed database yet: its finishing, GDS, views, sign-off
(``signoff/rename_eco.toml``) and own checks were not run. The ECO'd RTL was synthesized for
equivalence (``make eco-synth``).
