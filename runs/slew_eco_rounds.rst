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

What the timing ECO does not check
==================================

The stage extracts what it has routed and prints the slew and capacitance misses left, but writes
its database whatever they are; nothing downstream reads them before sign-off. It repairs slew
only up to the limit itself (``repair_design`` without a margin), on estimated wires for the nets
it changes, and its router rips up and routes again around the markers that it cannot clear
(877 in B11's run, for 61 passes), near nets that kept their wires. A net routed again so, or a
net that the repair judged on an estimate, can come out over the limit after the route, and no
step looks. On the global route's estimates (B12's ``5_1_grt.odb``), ``wire13116/A`` read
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
06:11 UTC. Main's flow is f4c6cfc's again.

Not done
========

- The two slew misses are not cleared, and main's ``make signoff`` on 8 threads is not shown to
  pass; B11's figures stand only for ``NUM_CORES=14``.
- B12 was not finished or signed off, so the failure was not repeated here and its cause is not
  shown; to the end of its timing ECO it equals B11 by the stage's own extraction.
- The trial's round 1 did not end, so nothing about its slew is known.
- The ECO router's markers on nets that kept their wires (runs/release_1_0_1.rst) are not
  explained; in the trial they grew from pass 49 on.
