===================================
Back end, sixth pass (runs B9, B10)
===================================

Run B9 (commit 6dd447c: B7's supply grid, the three barred cells and the tree with the macro
leaves on the trunk) was routed in detail with no pass cap on 14 threads, from the global route
that the fifth pass's record gives. Its markers after the fourth pass were mostly of one rule, on
the clock trunk's nets, and the cause was found in the trunk's wide rule. Run B10 takes that fix.

B9's detailed route
===================

``make route BACKEND_BUILD=build/backend_b9 NUM_CORES=14``, started from B9's ``5_1_grt.odb``.
The router's own counts after each pass (one pass is one optimization iteration; "Rect Only" is
the rectangle-only rule that the technology puts on every layer from M2 to M7)::

  pass   wall (min)   markers   of them Rect Only   others
  0        45.4       34,886        3,764           31,122
  1        64.5       10,864        3,079            7,785
  2        49.7        9,830        2,813            7,017
  3        34.2        2,356        1,894              462
  4        19.5        1,608        1,440              168
  5        21.0        1,349        1,215              134
  6        14.3        1,170        1,059              111

B8 on 12 threads took 55, 93 and 75 minutes for its first three passes; B9 on 14 threads took 45,
65 and 50 (2 hours 40 minutes) and left 9,830 markers after them (B8: 8,971). From the fourth
pass on, the router reroutes only around markers, and the other markers fell to 134 while the
rectangle-only markers fell by 15 to 25% a pass.

Where the rectangle-only markers lie
------------------------------------

In the marker report after pass 4 (``5_route_drc.rpt-4.rpt``), every one of the 1,440
rectangle-only markers lies on a clock net: 245 nets, among them trunk nets such as
``clknet_trunk_1_50`` and the gated clocks of the clock gates that drive other gates and
buffers. Each is a box of about 24 by 27 nm, three to a place, where a wire meets a via's
landing (M2 363, M3 68, M4 529, M5 477, M6 3). These are the 554 nets that the tree stage puts on
its wide rule (``create_ndr -width {*2} -spacing {*2}``): every tree net that drives no register.
A wire of twice the layer's width that ends on a via whose landing has the layer's own width
draws a shape that is not a rectangle, which the layers forbid. The markers of this rule also
stood in B7's one pass (3,386) and in B8's passes (3,720, 3,024 and 2,728 after the first three), unnoticed among the
others until the fourth pass left little else.

Window trial
------------

A 20 by 20 um window of B9's global route (x 160 to 180 um, y 80 to 100 um, the densest in such
markers after pass 1; 1,291 cells and 26 nets on the wide rule, every cell outside it removed, as
in the fifth pass's window trials) was routed on 2 threads twice: once as built, once with the
rule's width taken out and its double spacing kept::

  trunk rule                 pass 0 markers   Rect Only   pass 1 markers   Rect Only
  double width and spacing        430            184            199           149
  double spacing only             161              0             40             0

Without the width, no rectangle-only marker is drawn and the other markers fall too, since the
router no longer works round the wide wires. The trial was stopped after pass 1.

The change
----------

``flow/scripts/cts.tcl`` keeps the trunk's double spacing and drops its double width. The tree's
timing was never computed with the wide wires (the stage puts the rule on after its repairs, and
placement and global-route parasitics use the layers' own width), so only the extracted trunk
delay changes: it rises by the trunk wires' doubled resistance, most of it common to launch and
capture.

A third variant, double width on M6 and M7 only (``-width {M6 *2 M7 *2}``) with double spacing,
also left 161 markers and no rectangle-only marker in pass 0 of the same window. It was not
taken, because the global route of B10 (below) met timing with the layers' width throughout.

B9's route ran beside B10's tree stage and global route until its pass 7 had reached 70% (1,092
markers counted), 4 hours 20 minutes after it started, and was then stopped to free the machine
for B10's route. It leaves no routed database.

Run B10 to global route
=======================

B10 is B9 with the spaced trunk rule. Scan stitching and the back end's detailed placement have
the same input keys as B9's, so B9's databases of those stages were taken as B10's, and the tree
stage was run again on 4 threads beside B9's route.

=====================================  ======================  ======================
Stage figure                           B9                      B10
=====================================  ======================  ======================
Trunk nets on the rule                 554, double width and   554, double spacing
                                       spacing
Tree stage after its repairs           +10.6 / +15.0 ps        +10.6 / +15.0 ps
(SS setup, FF hold, before the rule)
Tree stage's end (SS setup, FF hold)   +34.7 / +9.0 ps         +11.2 / +6.4 ps
Hold cells at the tree stage           4,809                   4,809
Global route (SS setup, FF hold)       +7.5 / +0.1 ps          +7.0 / +1.4 ps
Hold buffers added at global route     0                       7
Global route overflow, wire            0, 1,034,422 um         0, 1,034,257 um
Worst setup skew at global route       171.2 ps                200.5 ps
Worst hold skew at global route        -127.0 ps               -154.2 ps
=====================================  ======================  ======================

Everything up to the tree stage's repairs is the same in both runs, since the rule is put on
after them. Placement parasitics see the rule's width, so B9's tree stage ended 24 ps better at
SS than its repairs had left it, and B10's did not. At global route both meet timing after the
stage's repairs, with no overflow on any layer (M2 54%, M3 59%, M4 45%, M5 40%, M6 23%, M7 20%).
The narrower trunk has more resistance, and the worst clock latencies rose: the latest setup
launch (``core.stage1.fp_pop_count[3]``) from 352 to 396 ps, and the worst hold pair now ends at a
map entry at 394 ps against a launch at 262 ps. So the leaves' spread is wider in B10 by about
30 ps at global route. The tree's trim ran before the rule in both runs, so it saw the same wires;
why the wide trunk narrowed the spread at global route was not traced.

B10's detailed route
====================

``make route BACKEND_BUILD=build/backend_b10 NUM_CORES=14``, started from B10's ``5_1_grt.odb``
after B9's route was stopped. Its first pass against B9's::

  figure                      B9 pass 0        B10 pass 0
  wall time (14 threads)      45.4 min         34.9 min
  markers                     34,886           28,447
  of them Rect Only           3,764            0
  M2 eolKeepOut / Short       9,718 / 1,408    9,993 / 1,523
  M6 Metal Spacing            2,622            2,502
  wire after the pass         909,450 um       908,657 um

The rule's markers are gone and the first pass took 23% less time. The markers of other kinds
fell from 31,122 to 28,447, most of the fall on M3 to M5 (spacing, cut spacing and recheck), where
the wide wires had run; M2's eolKeepOut and shorts at the cells' pins rose by 3% and 8%. The window of the trial above, routed with the new rule to its end on one
thread, went from 161 markers after pass 0 to 40, 20, 4, 4 and 0 after passes 1 to 5, and the router
ended by itself (55 minutes on one thread, beside B10's route).

B10's route to its end
======================

B10 was rebuilt twice from an empty build folder, each time on a new machine (``make route
BACKEND_BUILD=build/backend_b10 NUM_CORES=14``, 3 h 14 min in all both times). Synthesis to global
route took 20 to 24 minutes and gave the same figures each time (tree stage +11.2 / +6.4 ps,
4,809 hold cells; global route +7.0 / +1.4 ps), and the router's marker counts after each pass
were the same in both builds (the first build's pass table, read from its log, has the same counts),
so the flow repeats exactly. The detailed router ran 2 h 52 min
and ended by itself with no marker, without a pass cap; its peak memory was 29.7 GB. Its passes,
from the second build's routing log (wall time on 14 threads, markers after the pass)::

  pass  time    markers     pass  time    markers     pass  time    markers
  0     17:58   28,447      11    0:58    6           22    1:21    4
  1     25:25    7,117      12    2:40    6           23    1:20    4
  2     18:50    6,140      13    1:10    6           24    1:21    4
  3     11:00      180      15    2:42    6           25    0:16    7
  4      1:41       18      16    1:28    6           26    2:54    7
  5      4:28       12      17    0:40    29          27    0:34    3
  6      4:34       12      18    15:23   19          28    7:22    3
  7      1:16        9      19    9:55    19          29    0:22    1
  8      4:53        9      20    9:20    19          30    8:13    1
  9      1:38        7      21    1:22    4           31    7:42    1
  10     2:50        7                                32    0:25    0

The log has no pass 14 (no start line and no marker report), and passes 7, 9, 11, 13, 16, 21,
27, 29 and 32 are the router's own "stubborn tiles" passes. Four passes bring the markers from
28,447 to 18; the next 28, most of them on one thread, circle over a handful. From pass 5 on,
every marker left was on M6 at one place over log macro ``history.log.gen_bank[0]`` (x 131 to
138 um, y 12 to 18 um; pass 17's 29 markers also on M5 and V4 there), read from the router's
report of each pass: signal wires to the log macros' write data pins against the via stacks that
join the macro's M5 straps to the M8 strap.

Sign-off and the timing ECO on B10
==================================

The timing ECO stage (``flow/scripts/eco.tcl``) read the routed database with its own extraction:
setup +19.3 ps and hold +10.3 ps at SS, hold -16.9 ps (TNS -105 ps) at FF, no slew or
capacitance miss. Its buffering repair added or resized 16 cells, took the wires off 307 nets
(the cells' own nets and their neighbours'), and started the router. The router read all 810,069
guides of the database and counted 2.6 to 3.6 million markers through its first pass, at 38 GB
after 15 minutes, and was stopped. B10's ``5_3_eco.odb`` was then copied by hand from
``5_route.odb`` and finished (GDS in 2 min): SS +19.3 / +10.3 ps, FF +314.0 / -16.9 ps,
61,603 cells, 9,092 of them SLVT (14.8%).

``signoff run signoff/rename.toml --record`` (about 13 minutes with ``-j 8``) failed on hold at FF
in both modes (-16.871 ps at 14 endpoints), on the faults group (the two floorplan faults need the
flow's detailed placement, ``build/flow/3_place.odb``, which that build had not made), and on
pending rows of B7 that no longer had a miss under them (routing, DRC, LVS, electrical and the
setup row), which were then removed. The routing, DRC and LVS checks themselves found nothing;
IR passed. The 14 hold endpoints are the even ring macro's write data from the integer free
list's staging registers. In the worst path the launch clock reaches the register at 169 ps
through a cloned clock gate and leaf buffer 76, and the macro's clock pin at 230 ps through leaf
buffer 628: the macro is clocked about 60 ps after the registers that write it, and the tree
stage's hold margin (15 ps) and global route's repair to zero did not cover the change in the
wires' parasitics from global to detailed routing.

The timing ECO by threshold-voltage swaps
=========================================

The kit's SLVT, LVT and RVT views of each cell are one layout: their LEF macros differ only in
the implant layers' names (all 212 macros compared, names aside). A cell swapped to another
flavour keeps every wire and access point. The ECO stage now repairs hold this way before any
buffering (commit f71babb): for each hold miss under 5 ps at FF, the cells of its data path are
made one flavour slower, from the endpoint back, each swap kept only if no pin of the cell falls
below 5 ps of setup or hold (or below what it had); then tree cells that only the capture side
passes are made faster and cells that only the launch side passes slower, each kept only if the
block's worst setup at SS, worst and total hold at FF get no worse and the endpoint gains. Tried
first on B10's tree-stage database with estimated wires (a bar of -40 ps): 110 data and 4 clock
swaps took the worst hold from -64.0 to -28.0 ps.

On B10's route (``5_3_eco.log``, ``reports/5_3_eco_vt_swaps.rpt``)::

  eco_start:        slow setup +19.3 ps, hold +10.3 ps; fast setup +314.0 ps, hold -16.9 ps (TNS -105.0 ps)
  data path swaps:  3 rounds, 16, 9 and 8 endpoints under 5 ps; 32 swaps
                    (14 staging registers SDFHx1 LVT to RVT, 13 buffers LVT to RVT, 3 OR2 SLVT to LVT and RVT)
  clock path swaps: 2 rounds, 8 and 1 endpoints; 6 swaps (the macro's leaf buffer 628 and two
                    trunk buffers above it to SLVT, leaf buffer 627 to SLVT, leaf buffer 76 and the
                    staging list's cloned clock gate to RVT)
  eco_after_swaps:  slow setup +9.4 ps, hold +10.3 ps; fast setup +318.1 ps, hold +6.2 ps
  eco: nothing left to repair by buffering or routing

The clock swaps bring the ring macro's clock edge earlier and the staging registers' later; they
cost 9.9 ps of setup at SS, whose worst path is now a log macro's read data into the even integer
ring macro's read address.

The first ECO'd database failed sign-off's routing (17,468 M2 minimum-area and thousands of
corner-spacing markers), DRC (V1 enclosure by M2, M2 and M3 corner spacing) and LVS (6 wires
missing from the GDS), although its timing passed. The stage had extracted the routed database
in its own session before writing it, and the extractor re-encodes every net's wires and drops
the router's patches. The stage now reads the SPEF of a separate extraction session
(``flow/scripts/eco_extract.tcl``, commit 95296c9), and writes the database before it extracts
anything. The same loss is the likely cause of the millions of markers that stopped B10's first timing
ECO route (that stage had extracted the database it then routed): the router of the ECO for
integer register 0, on a database derived from the patch-less one, counted 1,600,139 markers at
30% of its first pass, and on the database with its patches 2,171 at the same point (run E2's
record).
The swaps repeated exactly on the rerun; extraction, the ECO, finishing and GDS took about 6
minutes on 6 threads.

Sign-off of B10
===============

``signoff run signoff/rename.toml -D flow=build/flow -D backend=build/backend_b10 -j 8 --record``
(17 minutes): **SIGNOFF PASS rename: 29 passed**, with ``signoff/pending`` empty. From its
report: setup at SS +9.448 ps (func), hold +6.646 / +10.237 / +6.185 ps at SS / TT / FF in both
modes, no slew or capacitance miss (worst slew 313 ps at SS), clock slew 56.8 ps at TT, port
skew 37.9 ps at SS, IR drop VDD 2.51% and VSS 2.44%, power 124.8 mW, routing 0 violations, 0
shorts and 0 opens, DRC judged rules clean on the 73 windows drawn (41,082 markers in 17 rules
that stock blocks also break are not judged), LVS 0 shorts and 0 opens, every fault recorded
caught. The project's own checks on the same database pass (floorplan check: 49.0% over the L,
SLVT 14.8% of 61,603 cells, 16 chains of 343 to 344 flops; scan shift of all 16 chains; the
four-state run). The own clock report reads the port registers up to 65.4 ps from their mean at
SS (59.9 at FF), over the 62.5 ps bar, where sign-off's port skew reads 37.9 ps; the README lists
it.
