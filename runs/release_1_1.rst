==========================================
Release 1.1, first pass (runs B10R, C1-C3)
==========================================

Release 1.1 rebuilds ``rename`` from the frozen RTL (d24b94a) with a clock tree that is balanced
by construction, spare-cell groups, a router without a hot spot and fewer hold cells, power and
area. This record gives the baseline, the new tree's trials at the tree stage and global route,
and the spare groups. Nothing of release 1.1 has been routed in detail or signed off yet.

Baseline: release 1.0 rebuilt (run B10R)
========================================

Release 1.0's databases do not survive from one machine to the next, so release 1.0 was built
again on another machine of the same kind (15 cores, 47 GB) from a clone of cab2401, the same
design and flow as e5392fc::

    make gds NUM_CORES=14

Its tree stage gave B10's figures exactly (4,809 hold cells, +11.2 ps setup at SS and +6.4 ps
hold at FF at the stage's end). From global route on it differs slightly from B10: +10.6 / +1.3 ps
at global route (B10 +7.0 / +1.4 ps), and the router's first passes left 28,131, 7,157, 5,958,
176 and 70 markers (B10 28,447, 7,117, 6,140, 180 and 18). The cause was not traced.

The router took 23.6, 36.9, 24.4, 12.0 and 1.7 minutes for passes 0 to 4 on 14 threads, at a
lower priority than the trials beside it. All 70 markers after pass 4 were M6 spacing between
VDD and signal nets at x 137.2 um, y 16 to 18 um, the spot over log macro 0 that B10's tail
circled. Pass 5 was still at its first fifth 1 h 50 min later, and the route was stopped after
3 h 26 min to free the machine. B10R therefore has no final database, and the baseline's power
by group and the final tree by level were not measured; they remain to be taken from a routed
release 1.0.

The tree stage, by level
------------------------

``scripts/clock_report.tcl`` on B10R's ``4_cts.odb`` (placement parasitics, SS, late arrivals
without derates, ps)::

  level             count   wire um     mean      min      max   spread  masters
  root                  1      77.7     33.8     33.8     33.8      0.0  BUFx16f x 1
  trunk 6               1     138.3     77.8     77.8     77.8      0.0  BUFx12f x 1
  trunk 5               2     171.7    120.4    120.1    120.8      0.7  BUFx12f x 2
  trunk 4               4     265.9    153.4    151.6    157.3      5.7  BUFx12f x 4
  trunk 3               8     334.7    183.1    177.3    208.7     31.5  BUFx12f x 8
  trunk 2              16     874.3    210.0    199.8    239.8     40.1  BUFx12f x 16
  trunk 1              64    2206.5    251.8    236.6    292.2     55.6  BUFx4 .. BUFx24
  clock gates         441    2848.9    280.0    259.4    348.9     89.5  ICGx2 x 305, ...
  register leaves     617    7732.9    314.0    280.6    368.4     87.8  BUFx2 x 298, ...
  register pins      5502         -    318.0    280.6    368.9     88.2  SDFHx1 x 5502

The spread comes from the trunk. Its levels split their sinks in halves and quarters by count
from the top, so that a branch's length follows where its half of the sinks lies: trunk 1's
buffers drive nets of up to 122 um half perimeter, and the trunk's sinks (the clock gates' inputs)
spread over 78 ps at the tree stage. The tree's trim then slowed the early branches at their
leaves: 298 of the 617 register leaves are BUFx2, the smallest size, driving up to 20 flops,
which also gives the tree its clock slew (87.3 ps at SS at global route, 56.8 ps at TT at sign-off
on B10). The macros' clock pins range from 21 ps before to 66 ps after the mean of the registers
that write and read them (the two even free-list ring macros 51 and 66 ps after).

Where the hold cells come from
------------------------------

On B10R's tree before repair, at FF with placement parasitics, 4,674 endpoints have less hold
slack than the tree stage's 15 ps margin, and repair gives each of them one HB4xp67 (4,807 of the
4,809 hold cells):

==================================  =========  ==================
Endpoint class                      Endpoints  Mean hold slack
==================================  =========  ==================
scan inputs (SI)                    2,932      +6.9 ps
data inputs, from input ports       about 509  about -20 ps
data inputs, from registers         about 171
macro data and address inputs       about 1,050  -28 to +1 ps
==================================  =========  ==================

So most hold cells do not repair a miss: they lift scan inputs that already hold by a few ps to the
15 ps margin. A shift path between two flops of one leaf buffer holds by about 18 ps (clock to QN
about 33 ps at FF, less 10 ps of uncertainty and 5 ps of SI hold), but one between two leaves
adds their skew and the derates of the stages they do not share. The chains are stitched by place
before the tree, so 3,488 of the 5,486 shift paths joined two different leaves.

The new tree (runs C1 to C3)
============================

``flow/scripts/cts.tcl`` now builds the trunk from the bottom up: each level groups the level
below by place, at most 6 to a group within 40, 80 and 160 um (half perimeter), so that every
trunk sink lies 4 buffers below the root (6 in release 1.0). The balance
(``flow/scripts/clock_balance.tcl``) first brings the leaves' and then the trunk sinks' own
subtree delays to their level's median, by one size a round, with a pad buffer in front of a trunk
sink that is more than 15 ps early; then it evens out the trunk from the top against the registers'
mean, with pads on early branches and a target that may rise at most 15 ps for a branch that stays
late at its largest size. The macros are aimed 6 ps before their registers. The scan chains keep
their flops and ends but are taken leaf by leaf at the tree stage, which cut the shift paths
between two leaves from 3,488 to 1,110.

All trials start from B10R's detailed placement and run the tree stage on 4 threads:

======  ==============================================  =========  =======  ======  =========  ======
Run     Change                                          Registers  Mean     Pads    Hold       Setup
                                                        (ps)       (ps)             cells      (ps)
======  ==============================================  =========  =======  ======  =========  ======
B10R    release 1.0                                     280.6-     318.0    0       4,809      +11.2
                                                        368.9
C1      bottom-up trunk, raise per level, 2 passes      about      346.4    226     4,723      +14.8
                                                        324-380
C2      C1 with chains by leaf (leaf groups in chain    about      326.7    141     3,399      +15.4
        order), raise 25 ps                             298-360
C3      chains walked east and west, raise 15 ps        283.1-     314.6    136     3,558      +36.1
                                                        352.0
======  ==============================================  =========  =======  ======  =========  ======

Registers and mean are the register pins' late arrivals at SS without derates at the tree stage
(C1's and C2's ranges read from the stage's derated summary, divided by 1.05). Setup is the stage's end at SS.
C2's chains took each leaf's flops where their mean place in the old chain was, which doubled
back across the chain's band: the long scan wires loaded the flops' QN and setup was -122.5 ps
before repair. C3 walks the leaves' groups along the band as stitching does.

C3 at global route (route.tcl as in release 1.0, placement of B10R): no overflow, wire
1,042,768 um (B10R 1,034,257), setup +17.7 ps at SS and hold +3.3 ps at FF, and no hold buffer
added. With hold repaired to 10 ps at global route instead of 0 (run C3H, the routing stage now
on main), 16 endpoints took 17 hold cells, and the stage ended at +17.7 ps setup at SS and
+10.0 ps hold at FF: 3,575 hold cells in all. Its register arrivals on the global routes are 286.5 to 366.7 ps, mean 324.8 (B10R 287.8
to 379.0, mean 329.5), and the largest register clock slew at SS 39.7 ps (B10R 87.3 ps).

Main's back end to global route (run M1)
========================================

``make route-global NUM_CORES=8`` on main (commit 683e402), from B10R's synthesis, floorplan and
supply grid: the flow's global placement again (the placement script changed), scan stitching,
the spare groups, detailed placement, the tree stage and global route. The tree stage gave C3's
figures within a few ps with the spares in (register arrivals 305.6 to 370.0 ps derated, 3,560
hold cells, +33.9 ps setup at SS), and global route ended with no overflow, 1,045,377 um of wire,
16 more hold cells, +17.4 ps setup at SS and +10.0 ps hold at FF. The own checks on its
``5_1_grt.odb``::

    PASS utilization            49.1% (13783 of 28061 um2, cells, taps and macros over the L)
    PASS scan_chains            16 chains of 343 to 344 flops from scan_in to scan_out
    PASS slvt_share             14.9% (9077 of 61090 cells)
    PASS area         63.0 um2 of spares, 0.78% of 8057.1 um2 in the other standard cells (limit 1.5%)
    count_spares: largest distance 24.45 um at (104.66, 78.16) um where rows allow 25.0 um
    count_spares: largest distance 38.20 um at (110.16, 111.66) um where the nearest row is 34.83 um away

Every other floorplan check passed too. M1 was not routed in detail.

Hold repaired to 10 ps at the tree stage (run M2)
-------------------------------------------------

M1's tree stage still repaired hold to 15 ps on placement parasitics, and global route then to
10 ps on its routes. Run M2 is M1's detailed placement through the tree stage and global route
with the tree stage's margin at 10 ps, as the flow on main now has it::

    run   hold cells, tree stage   at global route   setup SS / hold FF at global route   cells
    M1    3,560                    16                +17.4 / +10.0 ps                     60,496
    M2    1,894                    74                +16.5 / +10.0 ps                     58,885

Cells are the floorplan check's count less the 594 spare cells. M2 has no overflow and
1,035,302 um of wire at global route, and its own checks pass (utilization 48.5%, SLVT 15.3%,
16 chains of 343 to 344 flops). How much hold the move to detailed routing takes from these
margins has not been measured on release 1.1's tree: B10 lost 18 ps on its worst path, from the
late even ring macro and a coupled trunk net.

M2 in detail
------------

``make route NUM_CORES=14`` was started on M2's global route with no hot-spot change in the grid.
Its first two passes left 29,256 and 7,303 markers (B10R 28,131 and 7,157), so the new tree, the
pads and the spare groups route about as release 1.0 did. The route was stopped with the rest of
the machine's work after pass 1 and leaves no database.

The router's hot spot on a window (run W0)
------------------------------------------

``scripts/window_route.tcl`` keeps the cells and nets of a window of a global-routed database
(pins where nets cross its edge) and routes it in detail, with a marker table per pass by layer
and place. On B10R's global route, a 41 by 40 um window around log macro 0's pin edge (x 120.8 to
161.9 um, y 0 to 40.5 um; 3,121 cells, 3,922 nets) on 4 threads reproduces the tail::

  window_route: pass  3:     97 markers (report 97), at the spot 31; by layer: M6 75, M5 6, M7 10, M2 5, V5 1; by place: over log0 89, rows 5, window edge 3
  window_route: pass  8:     55 markers (report 55), at the spot 26; by layer: M6 52, M7 3; by place: over log0 52, window edge 3
  window_route: pass 13:     48 markers (report 48), at the spot 24; by layer: M6 45, M7 3; by place: over log0 45, window edge 3

From pass 3 on nearly every marker lies on M6 over log macro 0, as in B10's route. The markers
lie against the M5-to-M8 stacks' landings in all six strap columns over the macro, not only at the
pin edge. Each landing row closes 2 to 3 of the 8.4 M6 tracks in every 0.54 um, so a wire across
the macro finds about 44% of M6 open, while the global router, which does not count the landings,
fills 77% of M6's tracks over log macro 0 (44% and less over logs 1 to 4), most of it the write and
read data of logs 1 to 3. The pins (all planar M4 access) and the density in front of them (no
rows within 12 um) are not the cause, and a grid mirrored for the mirrored macros still left 57
markers after pass 9.

A grid with the macros' M5 straps 0.216 um wide (3 cuts on V5 and V6, 6 on V7) and stacks only on
every second M8 strap of each net (one landing row in 0.54 um) routed the same window, on global
routes made again on that grid, to no marker after pass 4 (1,507, 184, 118, 1, 0 markers; the
current grid's control run left 38 after pass 12). An estimate with analyze_power_grid gave the
same worst drop and a 20 to 37% lower drop at the macros; the bump sources do not change. This
grid is not on main: it changes the placement that CI runs and has not been through CI, a whole
route or sign-off's DRC, LVS and IR checks.

Trials that were dropped
------------------------

Sizing the tree again on the global routes of C3 (run C3G: the same balance with sizes alone,
three rounds a level and one pass over the trunk, global-route parasitics, about a minute a round)
raised the registers' mean from 324.8 to 336.1 ps, took setup at SS from +26.7 to +8.4 ps and hold
at FF from +3.0 to -7.6 ps before repair. The global routes' parasitics move with each resize
differently from placement's, and the stage then stopped in repair on an inconsistent parasitics
state (EST-0104). The step was taken out of the routing stage.

An H-tree over the core's box for the trunk's upper levels (run C4: the sinks grouped by place
within 40 um as in C3, then an H-tree of four halvings whose buffers stand at their boxes'
centres, or the nearest free point) evened its upper four levels to within 10 ps, but took the
trunk from 4 to 6 levels, and the two levels below it still left branches 30 ps late: register
arrivals 309.8 to 382.7 ps (72.9 ps), mean 344.7 ps, at the tree stage before repair.

Moving each trunk buffer within 40 um toward its late branches, by an estimate of 0.3 ps per um of
wire, did not narrow the late branches at trunk levels 1 to 3 (trial stopped after two levels).
Aiming the leaves and trunk sinks at the 80th percentile of their level instead of the median,
so that most cells would move down in size, gave 312 pads and trunk branches up to 95 ps late
(stopped at trunk level 1).

What C3 leaves
--------------

* The spread is 68.9 ps at the tree stage and 80.2 ps at global route, against the 40 ps asked.
  The late branches are whole regions (the south middle, below the checkpoint macros and by the
  log macros) whose trunk inputs arrive about 30 ps after the rest at trunk level 1: their
  parents' wires are long, which no size undoes, and the 15 ps raise limit keeps the rest from
  being padded up to them.
* 3,366 endpoints still fall under the 15 ps margin at the tree stage: 1,949 scan inputs (mostly
  the 1,110 shift paths between two leaves), 691 data inputs (about 500 from input ports) and
  about 720 macro inputs.
* The macros lie 22 ps before to 20 ps after their registers' mean (the int checkpoint macro and
  queue macro 9 early, the even int ring macro late).
