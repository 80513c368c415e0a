===============================================
Slew misses of a clean build on 8 threads (B12)
===============================================

``make signoff`` from a clean checkout of commit f4c6cfc, with ``NUM_CORES`` at its default of 8,
was reported to fail sign-off on two machines, on two items that ``signoff/pending`` does not
list:

- ``rename:electrical:slew/func/SS``: 2 pins over; worst ``wire13116/A`` 359.4 ps and
  ``core.stage1.s1_lane[4].uop[33]$_DFF_P_/D`` 328.1 ps, against 320 ps;
- ``rename:electrical:slew/shift/SS``: the same two pins.

Release 1.0.1's frozen level (B11, runs/release_1_0_1.rst) was routed and ECO'd with
``NUM_CORES=14``, and its worst data slew was 318.2 ps at SS.

Run B12: a clean build on 8 threads
===================================

``make signoff`` on a clean clone of f4c6cfc, build folder empty, ``NUM_CORES`` not given (8),
started at 01:08 UTC on 2026-12-26 on this machine, with only short probe sessions beside it
until its route ended at 04:27.

Every stage up to the timing ECO's start gave B11's figures: tree stage 1,631 hold cells, +18.0 ps
setup at SS and +9.0 ps hold at FF; global route 1,072,374 um, no overflow, 315 hold cells,
+5.3 ps setup at SS and +10.0 ps hold at FF; the detailed router's passes left 28,142, 6,930,
5,719, 137, 10, 1, 1 and 0 markers, as B11's did (2 h 40 min 32 s on 8 threads, 27.2 GB at its
peak, 941,737 um). The timing ECO's start extraction read setup -17.7 ps at SS, hold +0.7 ps at
FF and 36 slew misses (443.9 ps at worst, as the trial below read on the same database), and the stage made B11's repair up to its router: 18 setup
and 10 hold swaps, 16 new, moved or resized cells, 267 nets to route again.

That ECO session was then killed by the kernel (out of memory, 26.8 GB) in its router's first
pass, because the trial ECO below was started beside it and its router took 27.3 GB. So B12 did
not reach sign-off here.

The timing ECO was then run again alone (``make eco NUM_CORES=8`` in the same clone, 06:11 to
06:51 UTC). It made the same repair, its router left 3,689, 995, 958, 886 and then 877 markers
after each of its remaining passes, as B11's did, and its end extraction read setup +4.9 ps at SS,
hold +5.1 ps at FF and no slew or capacitance miss, B11's figures. So on this machine the build
on 8 threads gives B11's figures to the end of the timing ECO, by the stage's own extraction;
the finishing stage and sign-off were not run on it, so the two misses above were not repeated
here, and where they come from is not shown. What the stage leaves unchecked is below.

What the timing ECO of f4c6cfc did not check
============================================

The stage extracted what it had routed and printed the slew and capacitance misses left, but wrote
its database whatever they were; nothing downstream read them before sign-off. It repaired slew
only up to the limit itself (``repair_design`` without a margin), on estimated wires for the nets
it changed, and its router ripped up and routed again around the markers that it could not clear
(877 in B11's run, for 61 passes), near nets that kept their wires. A net routed again so, or a
net that the repair judged on an estimate, could come out over the limit after the route, and no
step looked. On the global route's estimates (B12's ``5_1_grt.odb``), ``wire13116/A`` read
35.3 ps, and ``wire13116`` (BUFx12f, RVT) is a repeater of a two-pin chain whose input net runs
from ``wire15271``, about 67 um away.

Trial: the timing ECO in rounds (backed out)
============================================

Commit 20e99bb ran ``flow/scripts/eco.tcl`` in rounds: each round a session on the database and
extraction that the round before it wrote, judging setup, hold, slew and capacitance on its own
end extraction and writing ``clean`` or ``unmet``, up to three rounds; slew and capacitance held
5% under each pin's limit, with ``repair_design -slew_margin 5 -cap_margin 5``.

It was run (``make gds NUM_CORES=8`` on a copy of B12's build folder, from 04:27 UTC) on B12's
routed database. Round 1's swaps equalled B12's (18 setup, 10 hold; setup +6.2 ps at SS and hold
+5.1 ps at FF after them; 36 slew misses, worst 443.9 ps). With the margin it changed 28 cells and
routed 515 nets again (B12: 16 cells, 267 nets). Its router stopped once on a pin without an
access point (``core.stage1.r0_lane[7].lane_valid$_DFF_P_/SE``, as in B11), and its passes then
left 7,919, 2,377, 2,211, 2,059 and 2,051 markers after passes 0 to 4 (counted from 0), 2,046 to
2,122 after passes 5 to 48, 2,443 to 2,347 after passes 49 to 56, and 3,212 and 3,052 after
passes 57 and 58, the last passes taking up to 10 minutes each. The round had not ended after
1 h 43 min, and the trial was backed out of main (the stage would add more than an hour to
``make signoff`` without a result to show for it) and then stopped in its router's pass 59, at
06:11 UTC. Main's flow was f4c6cfc's again until commit 937cddc (below).


B12 finished and judged by sign-off's electrical check
======================================================

On 2026-12-26, B12's ECO'd database (f4c6cfc's script, the run above) went through f4c6cfc's
finishing stage and GDS (``make gds NUM_CORES=8``, 07:21 to 07:23 UTC), and then through
``signoff run signoff/rename.toml --only electrical -j 8`` with an output folder of its own:
**PASS electrical, 13 of 13 items** (307 s; SIGNOFF PARTIAL, since the other groups were left out).
The worst slew at SS was 318.2 ps at ``_59805_/A`` (limit 320 ps), B11's figure, and the
finishing stage's own report listed no slew, capacitance or fanout violator.

The two pins of the report, read on that layout with sign-off's SS parasitics and the committed
SDC in an OpenROAD session of their own:

============================================== ============ ============= ======================
Pin                                            Reported     B12, here     Net and its driver here
============================================== ============ ============= ======================
``wire13116/A``                                359.4 ps     41.8 ps       ``net15252``, ``wire15271/Y``
``core.stage1.s1_lane[4].uop[33]$_DFF_P_/D``   328.1 ps     124.9 ps      ``net8558``, ``place8559/Y``
============================================== ============ ============= ======================

The finishing stage's extraction equals sign-off's SS parasitics line for line (all but the
header's date), so on a given layout the flow and sign-off read the same wires. The layout
built on those two machines therefore differs from this machine's at least at those two nets.
Their stage figures were not available here, and why the two builds differ was not found.

Path of the checkout
====================

A second clone of the same commit at a path 37 characters longer, with an empty build folder
(``make synth NUM_CORES=4`` and then ``make place NUM_CORES=8``, the latter beside the timing
ECO's router), gave a netlist that differs from B12's only in the ``src`` attributes that carry
the path, and ``1_synth.odb``, ``2_floorplan.odb``, ``3_pdn.odb``, ``3_scan.odb``,
``3_place_gp.odb`` and ``3_place.odb`` byte for byte equal to B12's (md5). The checkout's path
and the load beside the run do not change the flow up to placement; later stages were not
compared.

The timing ECO in rounds (commit 937cddc)
=========================================

``flow/scripts/eco.tcl`` now runs in rounds (``ECO_ROUND``), each a session of its own, up to
``ECO_ROUNDS`` (3) in ``flow/backend.mk``. Round 1 is the stage of f4c6cfc unchanged: VT swaps,
then ``repair_design`` (to the limits, no margin), setup and hold repair, legalization and the
route of the touched nets. Each later round starts from the database and extraction that the
round before it wrote. A round judges what it wrote on its own extraction and writes ``clean``
(no setup path under 0 at SS, no hold path under 0 at FF, no pin over its slew or capacitance
limit) or ``unmet`` to ``5_3_eco_roundN.status``, with the pins over their limits in
``5_3_eco_roundN_electrical.rpt``. The stage takes the last round's database; a last round still
unmet is printed as ``UNMET`` and left to sign-off, which reports each miss with its figure. A
round whose repair changes nothing writes its database without routing.

Round 1 on B12's route (``make eco NUM_CORES=8``, 07:39 to 08:11 UTC, the committed script but
for the branch for a repair that changes nothing, which round 1 does not reach here) made the same
repair as before (18+10 swaps, 16 cells, 267 nets), its router left 877 markers, and it ended
``clean`` (+4.9 ps setup at SS, +5.1 ps hold at FF, worst slew 318.2 ps, no capacitance miss) in
31 min 50 s. Its database is byte for byte the one that f4c6cfc's stage wrote (md5), and its
extraction equals that stage's line for line but the date.

Faults of the later rounds
==========================

``tests/faults/eco_slow_driver.tcl`` takes round 1's database and extraction, finds the pin with
the least slew slack at SS and swaps its driver one VT flavour slower until that pin is over its
limit. On B12 it swapped ``place9423`` from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``, which
put ``_59805_/A`` at 365.0 ps.

- ``make eco-fault-held`` (the cell and its net also marked do-not-touch): round 2 read the miss
  at its start (365.0 ps, 1 pin over), made one setup swap, changed nothing by repair, routed
  nothing and wrote ``unmet``; the target passed (08:12 to 08:17 UTC).
- ``make eco-fault-repaired``: round 2 read the same miss, ``repair_design`` buffered the net
  (1 buffer), 14 nets were routed again (router 111, 8 and 0 markers, 16 min 37 s, 30.0 GB at its
  peak), and its own extraction read +7.2 ps setup at SS, +5.1 ps hold at FF and a worst slew of
  316.8 ps, ``clean``; the target passed (08:19 to 08:42 UTC).

Both ran with ``make -o build/backend/5_3_eco.odb`` in the clone that held B12, so that the stage
was not run again for them.

B12R: ``make signoff`` with commit 937cddc
==========================================

``make signoff`` (``NUM_CORES`` at its default of 8) in the clone that held B12, pulled to commit
937cddc, from 08:47 UTC: the stage keys reran the timing ECO and everything after it on B12's
routed database, and the ECO'd copy's synthesis (its test folder had changed).

- Timing ECO: round 1 only (``eco: 1 rounds, the last one clean``), 08:47 to 09:17, the same
  repair and figures as above; its database again byte for byte f4c6cfc's.
- Frozen level: **SIGNOFF PASS rename, 30 passed** (frozen, antenna, rebuilt and levels not
  applicable; record 18 of 18, faults 3 of 3, the release-only fault not run without
  ``--release``), report at 09:46. Setup +4.9 / +237.6 / +355.1 ps (func, SS / TT / FF), hold
  +18.9 / +10.7 / +5.1 ps, worst slew 318.2 ps at SS (``_59805_/A``), clock slew 28.2 ps, power
  126.66 mW, IR 2.51%, wire 941,381 um, 59,612 placed cells: B11's figures.
- The frozen level's own checks passed: floorplan check (11 items), clock report at both corners,
  scan enable timing in shift at SS, TT and FF (setup +4,395.9 / +4,492.7 / +4,555.1 ps, hold
  +49.3 / +48.6 / +42.4 ps), scan shift (16 chains) and the four-state run (9 passed).
- ECO level (the ECO for integer register 0, on 4 threads beside the frozen level's checks): its
  global step touched 20 cells, as in E3. Its detailed router (unchanged by 937cddc) left 1,734
  and 82 markers after its first two passes, stopped on a pin without an access point
  (``queue.slot_bank[10].lane_valid_q[0]$_DFF_P_/SE``), began again at 1,793, and then left 138,
  98, 69 and 69 markers, and 67 after each of its later passes, as E3's did. **SIGNOFF PASS rename_eco, 31 passed**
  (antenna, rebuilt and levels not applicable), report at 11:11: setup +5.0 / +237.9 / +355.4 ps,
  hold +19.0 / +11.0 / +5.1 ps, worst slew 317.6 ps at SS, power 126.68 mW, wire 941,887 um,
  59,632 placed cells, 20 of 62,442 instances touched: E3's figures. Its own checks passed
  (floorplan check, clock report, scan enable timing, scan shift, touched-instance count).
- ``make signoff`` ended with exit status 0 after 2 h 24 min 13 s (from B12's routed database,
  not from an empty build folder).

Not done
========

- The two reported misses (359.4 ps and 328.1 ps at SS against 320 ps) were not repeated here, so
  it is not shown that the rounds clear them on the machines where they were seen. They stay
  listed as misses until a build there passes.
- Why the layout built elsewhere differs from this machine's was not found. Here the checkout's
  path changed no database up to placement, and 8 threads gave the figures of 14 at every stage
  (B11, B12); the other machines' tools, processors and stage figures were not seen.
- The ECO router's markers on nets that kept their wires (runs/release_1_0_1.rst) are not
  explained. In round 1 they stay at 877 for 60 passes; in the repaired fault's round 2 the router
  ended with none.
- The fault script reads the libraries with the same eight lines as the flow's stages
  (``duplicates``); they were left as they are.
