===============================================================
Release 1.0.1: counters after reset and scan_en in shift (B11)
===============================================================

Release 1.0.1 mends one RTL fault and three places where the constraints and flow checked less
than they claimed, and lays both levels out again from main's back end (run B11 for ``rename``,
E3 for the ECO for integer register 0 on it).

RTL: event counters after reset
===============================

The register port registers its event conditions (``events_q``) one edge before the counters add
them. That register had no reset, so it sampled the conditions at X as well, while
``reset_register_q`` was still high, and the counters, which leave reset at X+1, added the cycle
that ends at X. The decode stall comes from ``valid_q`` and ``offered_q`` of the decode input
register, which sample the ports in the same cycle, so 0x2D counted that cycle too. After a
one-cycle reset the same path adds whatever held in the cycle after R, and after power-on an
unreset ``events_q`` can add one count to any counter. The interface asks that counters "count
the cycles from the one after X on".

``rtl/rename_register_port.sv`` now clears ``events_q`` at every edge that samples its reset
high, and masks the decode stall with a copy of the reset taken one edge late. The block gains
one flop (5,503 scan flops).

The reset run of the testbench (``+test=reset``) now also reads the counters after resets of one
and three cycles:

========================================================  ===========  ===========  ========
Case                                                      Register     Before       After
========================================================  ===========  ===========  ========
``decode_valid`` only in the cycle that ends at X         0x2D, X+16   1            0
decode presents a group from R+1 through the fill         0x2D, X+16   16           15
reset high only in the cycle that ends at F1 of a flush   0x2E, X+16   1            0
reset under each R0 stall (one cycle)                     0x29-0x2C    1 each       0
========================================================  ===========  ===========  ========

"Before" is the bench on the RTL before the change, where the reset run failed with
``BENCH FAIL edge 1448: register 0x2d read 0x00000001, expected 0x00000000``. Undoing either
half of the change alone fails it too (0x2E and 0x29 to 0x2C without the clear, 0x2D without the
mask). With a three-cycle reset, case B reads 0 on the old RTL as well, so only its one-cycle
form catches the fault. Clearing bit 0 of ``events_q`` (groups taken) changes no output, because
``dispatch_take`` is already low while the core's reset is high, so a mutant that drops it
survives as an equivalent one. The test runs inside the reset run, because sign-off allows 12
bench runs and the ECO'd copy adds ``zero_dest`` to the 11 of the frozen design.

On the RTL: ``signoff run --only lock,design,bench,coverage,mutants`` passed (14 of 14 bench
items, coverage 3 of 3, mutants 2 of 2 with the four survivors the README lists), the ECO'd copy's
bench passed 15 of 15, and ``scripts/fourstate.sh`` passed 9 of 9.

Constraints: scan_en in shift
=============================

The SDC held ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so its 5 ns input delay in
``shift`` was void, and the path from ``scan_en`` through its buffer tree to the SE pin of each
scan flop and the test-enable pin of each clock gate was constant in both modes. The switch of
``scan_en`` between the last shift edge and the capture edge was timed by neither the flow nor
sign-off, and the hand-off ``shift`` SDC carried the same case analysis.

``scan_en`` now has no case analysis in ``shift``, where it is timed with its 5 ns budget, and
stays low in ``func``. The flow's repair sessions (the tree stage, global route and the timing ECO)
set ``rename_scan_en_free`` before they read the SDC, which then leaves ``scan_en`` free in
``func`` as well, so that hold at the SE and test-enable pins is repaired there. Its setup in
``shift`` (10 ns, 5 ns budget) holds by far. ``scripts/scan_enable_timing.tcl`` (``make
scan-enable-timing``, part of both levels' own checks) times every SE pin in ``shift``, one corner
a session at SS, TT and FF, and fails on a negative slack or an untimed pin.

Flow: the port reference register
=================================

The SDC takes its port budgets from ``at_mean_arrival core_clk``, which picks the register nearest
the mean of the clock arrivals that the session holds when the SDC is read. Sign-off extracts
first and then reads the SDC, but global route, the timing ECO, the finish stage, the ECO for
integer register 0, the views and the clock report read it with no parasitics loaded. Each now
reads the SDC after its parasitics (global route after its first estimate from the routes; the
detailed routing step reads no SDC, since it times nothing).

Flow: the timing ECO's margins
==============================

``flow/scripts/eco.tcl`` repairs to 5 ps of setup and hold, but ended the stage without the
buffering repair when the worst slack after the threshold-voltage swaps was 0 or more. It now
compares setup and hold with their own margins.

Flow: M6 over the macros
========================

The router's hot spot over log macro 0 (release 1.1's record, runs/release_1_1.rst) comes from
the macro grid's stacks from M5 to M8, whose landings close about half of the M6 tracks over a
macro, while the global router counts them as free. The routing stage now derates M6 by 55% over
each macro for global routing, so that global routes avoid the closed tracks instead of leaving
them to the detailed router. The grid is unchanged.

Flow: setup swaps and the worst slack in the timing ECO
=======================================================

B11's route left setup at -17.7 ps at SS (15 map entry inputs behind a log macro's read data and
a chain of placement buffers) and hold at +0.7 ps at FF. The timing ECO swapped cells only for
hold, so it went on to buffering and routing. It now first makes the cells of each setup miss's
data path one flavour faster, under the same margins as the hold swaps: 18 swaps took setup to
+6.2 ps, and the 10 hold swaps then took hold to +5.1 ps.

The stage still went on to buffering, because ``sta::worst_slack_scene`` read -1,338.6 ps at SS
after the swaps (and -1,132.2 ps at FF), where the worst path that ``report_checks`` found in the
same session read +6.2 ps. Swapping the same ten hold cells alone in a session of its own left the
figure right, so it is a stale value of the timer's worst-slack record after ``replace_cell``.
The stage now reads its worst slacks from the worst path. The total negative slack that it prints
beside them comes from the same record and stays wrong after the swaps (-196,594.6 ps at SS);
nothing is decided on it.

36 slew misses up to 444 ps (at ``hold15466/Y``) were left by the route, so the stage repaired
them with 12 buffers and 4 resized cells and routed 267 nets again.

Run B11
=======

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` on main, from an empty build folder, up to
the detailed route. The timing ECO was run twice more by hand (``make eco``) while its script
changed as above, and ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` was then started again
from the routed database.

Tree stage: 1,631 hold cells, +18.0 ps setup at SS and +9.0 ps hold at FF at the stage's end
(placement parasitics).

Global route: no overflow, 1,072,374 um (M2 1,035,302 um, before the M6 derate), +5.3 ps setup at
SS and +10.0 ps hold at FF after repair, 315 hold cells added.

Detailed route: the router ended by itself with no marker after pass 7, in 1 h 37 min on 14
threads (29.5 GB at its peak). Its passes left 28,142, 6,930, 5,719, 137, 10, 1, 1 and 0 markers
(M2 29,256 and 7,303 after passes 0 and 1; B10 ended after pass 32). Over log macro 0 (x 120 to
162 um, y 0 to 41 um) the markers after passes 1 to 4 were 204, 163, 5 and 0; B10R's route had
sat on 70 M6 markers there.

Timing ECO: setup -17.7 ps at SS and hold +0.7 ps at FF on its start extraction; 18 setup and
10 hold swaps; 12 buffers and 4 resized cells for the slew misses; 267 nets routed again. The
ECO's router reported 877 markers after its first pass and the same 877 after each of 64 passes,
so the stage wrote a database that its own router does not call clean. The markers lie on nets
that kept their wires, across the whole block (for example shorts between ``net10509`` and
``net8025`` on M3 at x 1.69 um, every 4 um from y 59.8 um). ``drt::check_drc`` on the written
database over x 0 to 6 um, y 55 to 75 um, where the report puts a dozen of them, found none of
them, and found the same 12 corner-spacing markers on M2 as on the routing stage's clean
database. The markers' cause was not found. Sign-off's routing, DRC and LVS checks judge the
database. At the end of the stage (its own extraction): setup +4.9 ps at SS, hold +5.1 ps at FF,
no slew or capacitance miss.

The ECO'd level (E3) was first started on this database with ``make eco-signoff-run`` and
stopped in the global step of the ECO for integer register 0 with EST-0005: the timing ECO's
router takes the guides off every net that keeps its wires, and did not put them back, so the
closed database had no global route to estimate from. ``flow/scripts/eco_route.tcl`` now puts
them back after the router (commit 8f2fa86).

Timing ECO again, with the guides put back
==========================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` on commit 8f2fa86, on the build folder
that held B11's routed database, ran the timing ECO and every stage after it again, then E3 and
both levels' sign-off and own checks (1 h 29 min from 21:09 to 22:38 UTC on 2026-12-24; the
timing ECO took 31 minutes of it on 14 threads, the ECO'd level's global step and detailed route
about 36 minutes on 10).

The timing ECO made the same repair as before: 18 setup and 10 hold swaps, 12 buffers and 4
resized cells, 267 nets routed again. This time the router's first attempt stopped on a pin
without an access point (DRT-1231 at ``core.stage1.r0_lane[7].lane_valid$_DFF_P_/SE``), so its
net ``scan_enable_net_013537`` lost its wires and was routed again with the rest; the router's
passes then left 3,689, 995, 958, 886 and then 877 markers after each of the remaining 61 passes.
Its end figures (setup +4.9 ps at SS, hold +5.1 ps at FF, no slew or capacitance miss) and every
figure of the frozen level's sign-off equal those of the first timing ECO: the ``rename`` rows that
the ``--record`` run wrote to runs/signoff.csv did not change.

The router's own check (``drt::check_drc``) on the written databases finds none of the markers
that the ECO routers report: see Run E3 below.

Sign-off of B11
===============

``signoff run signoff/rename.toml --record`` (from ``make signoff``, 4 threads): SIGNOFF PASS
rename, 29 passed, and runs/signoff.csv's ``rename`` rows renewed. ``--release`` on the same
database (``make signoff-frozen-run SIGNOFF_FLAGS=--release SIGNOFF_CORES=10``): SIGNOFF PASS
rename, 30 passed, record 18 of 18, faults 4 of 4 (the release-only fault among them). From its
report:

==============================  ======================  ======================
Figure                          B10 (release 1.0)       B11
==============================  ======================  ======================
setup, SS / TT / FF (func)      +9.4 / +294.5 / +370.0  +4.9 / +237.6 / +355.1 ps
hold, SS / TT / FF              +6.6 / +10.2 / +6.2     +18.9 / +10.7 / +5.1 ps
setup in shift, SS              over 4.4 ns             +4,395.9 ps (``scan_en`` now timed)
clock slew at TT                56.8 ps                 28.2 ps
port registers from the mean    37.9 / 39.4 / 40.5      45.6 / 40.5 / 37.5 ps (SS / TT / FF)
IR drop                         2.51%                   2.51%
power at TT                     124.78 mW               126.66 mW
cell area                       8,081.68 um2            7,997.09 um2
synthesized cells               53,921                  53,733
timed endpoints                 27,982                  33,966
wire length                     909,971 um              941,381 um
==============================  ======================  ======================

Sign-off's ``gatesim`` (22 of 22) ran the bench on B11's synthesized and final netlists, the
reset run with the counter checks among them (``final/test=reset``).

The port registers' figure that this record and the README gave for B11 before, 60.1 ps
against 62.5 ps, was the ``shift`` mode's (all 5,503 registers, 500 ps allowed); ``func``'s,
against the 62.5 ps bar, are those in the table.

The own checks (``make own-checks``) passed on the final database: floorplan (utilization
48.7%, SLVT 15.4% of 59,612 cells, 16 chains of 343 to 344 flops), clock report, scan enable
timing, scan shift (16 chains) and four-state (9 of 9). The clock report reads the registers'
late arrivals at SS without derates at 268.1 to 360.6 ps, mean 300.0 ps (B10 259.4 to 338.8,
mean 299.7).

``scripts/scan_enable_timing.tcl`` on B11 (5,503 SE pins of scan flops, 453 of clock gates, none
untimed):

======  ==============  ===========
Corner  setup (ps)      hold (ps)
======  ==============  ===========
SS      +4,395.9        +49.3
TT      +4,492.7        +48.6
FF      +4,555.1        +42.4
======  ==============  ===========

Run on the same database with an SDC copy that gives ``scan_en`` a minimum input delay of -200 ps,
it failed as it must: ``scan_enable: FAIL fast hold worst -157.6 ps``.

The port reference register
===========================

The hand-off SDCs written by ``make views`` and ``make eco-views`` (in run R3, below) name as the
reference of every port delay the same clock pin that sign-off chose on the same database at each
corner (sign-off's ``timing/func/*/effective.sdc`` of the ``--release`` runs):

==========  ======  =================================================================
Level       Corner  Reference pin in ``rename_{slow,typ,fast}.sdc`` and in sign-off's
==========  ======  =================================================================
rename      SS      ``reg_addr_q[5]$_DFF_P_/CLK``
rename      TT      ``register_port.counter_bank[5].count_q[27]$_SDFF_PP0_/CLK``
rename      FF      ``register_port.counter_bank[2].count_q[13]$_SDFF_PP0_/CLK``
rename_eco  SS      ``history.slot_state.gen_slot[6].fp_head_q[4]$_DFF_P_/CLK``
rename_eco  TT      ``core.stage1.r0_lane[1].uop[17]$_DFF_P_/CLK``
rename_eco  FF      ``core.s1_valid$_DFF_P_/CLK``
==========  ======  =================================================================

The shift SDC (``rename_shift.sdc``, one file for every corner) is written at SS and names the SS
pin of its level, which sign-off's ``shift`` mode also chose at SS; at TT and FF sign-off's
``shift`` mode chose the TT and FF pins above. It has no case analysis, and times ``scan_en``
with its 5 ns budget.

Run E3: the ECO for integer register 0 on B11
=============================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` (above) built E3 from B11's final database
with ``flow/scripts/eco_zero_dest.tcl`` on 10 threads.

Global step: every lane's destination valid bit gated by an OR5 and an OA21 (20 new cells, 128
cells beside them, 355 nets to route again, each with a global route). Expected at the change's
endpoints after detailed routing: setup +256.4 ps at SS, hold +40.4 ps at FF; nothing to repair.

Detailed route: the first attempt stopped on a pin without an access point (DRT-1231 at
``queue.slot_bank[10].lane_valid_q[0]$_DFF_P_/SE``), so its net ``scan_enable_net_013477`` lost
its wires and was routed again with the rest. The second attempt's passes left 1,793, 138, 98, 69,
69 and then 67 markers after each of 42 further passes (18 min 40 s; the stage took 36 minutes).
The 67 are 10 shorts (two of them between ``queue.lane_bank[0].lane_regfile.read_data[4]`` and
VSS on M3 at x 8.9 um, y 159.3 and 159.8 um), 21 of the kind ``Recheck`` on three
``scan_enable_net`` nets, and 36 spacing and end-of-line markers. ``drt::check_drc`` on the
written database over x 6 to 12 um, y 155 to 163 um and over x 55 to 69 um, y 142 to 156 um,
where the report puts five of the shorts, found none of them, and one M2 corner-spacing marker
that is not among the 67. Sign-off's routing check (0 shorts, 0 rule violations over 61,150
signal nets), DRC and LVS pass. As for the timing ECO's 877, why the ECO's router reports
markers that its own check does not find on the written database was not found.

End of the stage (its own extraction): setup +5.0 ps at SS, hold +5.1 ps at FF, no slew or
capacitance miss; at the change's endpoints setup +234.6 ps at SS and hold +38.3 ps at FF.

Sign-off of E3
==============

``signoff run signoff/rename_eco.toml --record`` (from ``make signoff``, 10 threads): SIGNOFF PASS
rename_eco, 30 passed, and runs/signoff.csv's ``rename_eco`` rows renewed (commit 664db82).
``--release`` on the same database (from ``make release``): SIGNOFF PASS rename_eco, 31 passed,
record 18 of 18, faults 2 of 2. From its report:

==============================  ==========================  ============================
Figure                          E2 (release 1.0)            E3
==============================  ==========================  ============================
setup, SS / TT / FF (func)      +13.5 / +294.5 / +372.3     +5.0 / +237.9 / +355.4 ps
hold, SS / TT / FF              +7.8 / +9.7 / +2.8          +19.0 / +11.0 / +5.1 ps
setup in shift, SS              not read                    +4,396.7 ps (``scan_en``)
clock slew at TT                56.8 ps                     28.2 ps
port registers from the mean    41.2 / 42.3 / 43.2          44.7 / 39.9 / 36.9 ps (SS / TT / FF)
IR drop, VDD / VSS              2.51% / 2.44%               2.51% / 2.45%
power at TT                     124.82 mW                   126.68 mW
cell area                       8,083.87 um2                7,999.27 um2
synthesized cells (ECO'd RTL)   53,794                      53,675
instances touched               20 of 64,433 (0.03%)        20 of 62,442 (0.03%), macros kept
nets routed again (sign-off)    not read                    326
wire length                     911,950 um                  941,887 um
==============================  ==========================  ============================

Sign-off's ``gatesim`` (24 of 24) ran the bench on the ECO'd synthesized and final netlists,
the reset run with the counter checks and ``zero_dest`` among them. The ECO'd level's own checks (``make
eco-own-checks``) passed: floorplan (utilization 48.7%, SLVT 15.5% of 59,632 cells, 16 chains of
343 to 344 flops), clock report (registers' late arrivals at SS without derates 268.4 to 361.1 ps,
mean 301.4 ps), scan shift (16 chains), touched-instance count, and scan enable timing:

======  ==============  ===========
Corner  setup (ps)      hold (ps)
======  ==============  ===========
SS      +4,396.7        +49.2
TT      +4,494.1        +49.6
FF      +4,556.0        +43.2
======  ==============  ===========

The router's check over the whole die
=====================================

``drt::check_drc`` was run in 16 tiles (4 by 4) over the die on three databases: the routing
stage's (``5_route.odb``, after whose pass 7 the router reported no marker), B11's final database
and E3's. It finds none of the 877 markers that the timing ECO's router reported, nor any of the
67 of E3's router, on the databases that those stages wrote. It finds others on all three:

==========================  ======  =========================================================
Database                    Marker  Against the one before
==========================  ======  =========================================================
routing stage (B11)         1,112   714 end-of-line keep-out, 168 spacing, 99 corner spacing,
                                    90 end-of-line spacing, 40 minimum width, 1 short
B11 final (timing ECO)      1,114   7 new, 5 gone
E3 final                    1,120   15 new, 9 gone (M2, M3 and M5, at nets routed again)
==========================  ======  =========================================================

The short lies between ``core.map.restore_fp[6]`` and the FP checkpoint macro's pin on M4 at x
77.3 um, y 59.8 um. Sign-off's routing check (0 shorts, 0 rule violations), its DRC (the judged
rules, on its windows) and LVS (0 shorts, 0 opens) pass on both final databases. Why the router's
reports, its check and sign-off disagree was not found. A check of the whole die in one piece took
over 45 GB and was stopped by the kernel; a tile of 47 um took 5.5 GB and about 20 s.

Release run R3
==============

``make release NUM_CORES=14`` on commit 664db82, on the build folder of the run above (every
stage's key unchanged, so nothing was built again), from 22:38:51 to 23:27:14 UTC (48 min 23 s),
exit status 0: the ``--release`` sign-off of both levels side by side (``rename`` on 4 threads,
``rename_eco`` on 10), the own checks of both levels, and the views of both (GDS, LEF, netlist,
pin order, the shift SDC, the SPEF of SS and FF, and the Liberty model and SDC of SS, TT and FF,
each corner in a session of its own). SIGNOFF PASS rename, 30 passed; SIGNOFF PASS rename_eco,
31 passed; the 16 recorded figures of each report equal, to the digits that runs/signoff.csv
keeps, those that the ``--record`` runs wrote, and the record check passed 18 of 18 in each. The own checks passed on both levels with the figures above
(four-state 9 of 9). In the views, the fast Liberty model's ``dispatch_valid`` clock-to-output
(429 ps at the smallest load) is below the typical (554 ps) and slow (771 ps) ones.

Not done
========

- ``make signoff`` and ``make release`` were not run from an empty build folder for this release:
  B11 was built by ``make signoff`` up to the detailed route, then by hand (the timing ECO while
  its script changed) and by ``make`` again from the routed database. Their times from a clean
  checkout are not measured.
- The ECO routers' markers (Run E3 above, and the router's check over the whole die below): cause
  not found.
