# Seacoast-REN rename block

Seacoast-REN is the ten-wide, two-stage register rename block of a server core. It renames one
group of ten uops per cycle against a 64-entry map table in flops (30 read and 10 write ports),
takes new tags from two free lists, keeps 64 checkpoints and a rename log for flush recovery and
retire, and hands renamed groups to dispatch under credit flow control. It is one flat level,
`rename`, on one clock, `core_clk`, at 800 MHz (1.25 ns) in ASAP7 at the SS corner, with 21 SRAM
macros in an L-shaped outline whose northeast notch holds the branch-resolution unit.

![Run B10, routed with no router marker: placement density over the L-shaped core, macros in outline](runs/b10_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The RTL was frozen at bed6943 and changed once after freeze, at d24b94a: each unit now has its own
copy of the reset register, sampled from `core_rst` at the same edge, because B6's worst setup
path ran from the single reset register through 15 levels into the map entries (specification,
section RTL change after freeze). The bench, equivalence, the gate-level runs and the four-state
run pass on it. The outline stated at RTL freeze (a die box of 187.866 by 187.92 um,
die_area_um2 35,304, with a 75.114 by 75.06 um northeast notch) is now a locked limit, and the
flow builds it.

**Run B10 is routed clean and is the run of record; it is not signed off.** B10 (flow and back
end at 58018aa, RTL d24b94a) was rebuilt from an empty build folder: `make route` took 3 h 14 min
on 14 threads (synthesis to global route 24 min; the detailed router ended by itself after pass
32 with no marker, 2 h 50 min; pass table in runs/backend_sixth_pass.rst). The timing ECO stage was
stopped (below), B10's `5_3_eco.odb` was copied by hand from `5_route.odb`, and finishing and GDS
took 2 min. `signoff run signoff/rename.toml -D backend=build/backend_b10 -j 8 --record` then took
about 13 minutes and ended **SIGNOFF FAIL rename: 23 passed; failed: routing, drc, lvs, slack,
electrical, faults**. Routing, DRC and LVS failed only on the pending rows of B7 that no longer
had anything under them (the router's rules and shorts, the deck's judged markers and LVS's
shorts are clean), and electrical likewise (no slew miss). The rows were removed afterwards.
What fails in B10:

- **Hold at FF, both modes: -16.9 ps at 14 of 13,150 endpoints** (TNS -105 ps), from the integer
  free list's staging flops into the even ring macro's write data. Setup at SS passes (+19.3 ps).
  The ECO stage (`flow/scripts/eco.tcl`) repaired it with 16 cells, but its router, on the routed
  database, re-read every net's 810,069 guides and counted 3.5 million markers at 90% of its first
  pass (38 GB after 15 minutes), so it was stopped. The same behaviour stopped run E1 below.
- **Faults:** the two recorded floorplan faults need the flow's detailed placement
  (`build/flow/3_place.odb`), which `make route` does not build; they errored before their fault
  was applied. This run did not run `make place` first.

The project's own checks on B10's final database pass (`make own-checks`): floorplan check (49.0%
over the L, SLVT 14.8% of 61,603 cells, 16 chains of 343 to 344 flops), scan shift of all 16
chains and the four-state run. The ECO for integer register 0 was run to its global step on B10
(`make eco-layout-global`): 20 of 64,433 instances touched (0.03%), every macro kept; its detailed
route, for the same router reason, was not started. `make signoff` as one command has not been
timed. Run B7's account follows for its history; its figures in the table below are superseded
where B10's are given in the status above.

**The design is routed but not signed off.** Run B7 (commit 52523cc for the flow and back end;
[runs/backend_fourth_pass.rst](runs/backend_fourth_pass.rst)) went from that RTL through scan,
the new clock tree, global routing, one pass of the detailed router, extraction and GDS, and then
through the whole `signoff run signoff/rename.toml` (both modes; slow, typical and fast corners).
With the present `signoff/pending` it ends **SIGNOFF OPEN rename (not signed off): 24 passed;
open: routing, drc, lvs, slack, electrical** (48.7 minutes with `-j 6`, beside the ECO's router),
and that run's figures are in [runs/signoff.csv](runs/signoff.csv). What is open, and why:

- **Routing, DRC and LVS.** The detailed router needs many passes at this design's congestion, and
  B7 was routed with one (`ROUTE_END_ITER=0`, 83 minutes on 6 threads). It left 37,521 markers
  (B6: 53,613), which give 1,348 shorts in LVS (one joins VDD and VSS through two signal nets) and
  2,560 judged deck markers. M2's markers are end-of-line keep-outs and shorts at the cells' pins.
  On M6 almost all markers lie at the vias that join the macros' M5 straps to the M8 strap in every
  rail gap, 8,946 such stacks over the macros; thinning them raises the drop at the macros over
  the IR limit (fifth pass, below), so they stay. An uncapped route did not fit beside the capped
  one in the machine's memory and was stopped at 70% of its first pass.
- **Setup at SS:** -12.2 ps at 4 endpoints, from a rename log macro clocked 61 ps after the map
  entries that capture its read data. **Slew at SS:** 17 pins up to 339.7 ps. The ECO stage's
  repair mends both in its own timing (7 setup endpoints and 5 slew nets, 10 cells), but its
  router pass over the uncleaned database runs
  as long as a route and was stopped, so B7's final database is the routed one without it.

Closed in B7 against B6: IR drop (VDD 2.52%, VSS 2.45%, limit 3%; a new grid with M8 in every
rail gap and M9 every 2.5 um, and bumps centred on the die), clock slew at TT (worst 38.2 ps,
limit 60 ps; a tree built by the stage itself, with a trunk and no delay chains), and hold at
every corner (+0.5 ps at FF, 4,884 hold cells against 6,213). Passed on B7: lock, design, bench,
coverage, mutants, gatesim (synthesized and final netlists), size, equiv, rtl, structure,
crossings, placement, macros, grid, parasitics, corners, power, ir, clocks, sdc, constrained,
exceptions, goals, faults; antenna is N/A (the kit has no antenna rules). The project's own
checks pass on B7's final database (the floorplan check, the scan shift of all 16 chains on the
final netlist and the four-state run), and the clock report ran at both corners.

**Fifth pass (run B8, [runs/backend_fifth_pass.rst](runs/backend_fifth_pass.rst)).** B7's router
markers were given to the cells under them: most logic cells draw about 0.1 marker per pin after
the first pass, AO221x1, AO33x2 and OA33x2 two to three times that, so those three are barred
(`DONT_USE_CELLS`). Thinning the macros' stacks to M8 (every fourth strap) cut M6's first-pass
markers from 3,307 to 704, but sign-off's own IR scripts on B7's database put the drop at the
macros at 4.07% (every second strap: 3.06%, both on VSS), over the 3% limit, so the macro grid is
back to B7's and B8 cannot be signed off on IR. B8 was routed with no pass cap on 12 threads: its first
pass took 55 minutes and left 33,844 markers, its second 93 minutes and left 10,097, its third
75 minutes and left 8,971, and its fourth, the first to reroute only around markers, had reached
60% in 23 minutes with 5,498 markers counted when this README was written. The route did not end within this session, so B8 has no final database,
no sign-off run and no ECO stage; the figures of record stay B7's. Trials on a 40 by 40 um window
of B7 (4,798 cells) showed the same per-pin marker rate everywhere and no large gain from removing
the rails' stacks (6% fewer markers) or from two free sites beside each cell (same markers, 22%
less router time), and the stock derating gave half as many markers again. A tree trial (T1)
hangs the macros' leaf buffers from the trunk: the macros then come 7 ps after the registers
instead of 24, with 273 fewer hold cells; it is in the flow for the next run. Run B9 (grid of
B7, the barred cells and T1's tree, commit 6dd447c) was built to global route at the end of this
pass, on 3 threads beside B8's route: +34.7 ps of setup at SS and +9.0 ps of hold at FF after the
tree (4,809 hold cells), and +7.5 / +0.1 ps with no overflow and 1,034,422 um of wire at global
route.

**Sixth pass (runs B9 and B10, [runs/backend_sixth_pass.rst](runs/backend_sixth_pass.rst)).** B9 was
routed with no pass cap on 14 threads. Its first three passes took 45, 65 and 50 minutes and left
9,830 markers; passes 3 to 6 took 34, 20, 21 and 14 minutes and left 2,356, 1,608, 1,349 and 1,170.
From pass 3 on, most markers were of the rectangle-only rule that the technology puts on M2 to M7
(1,059 of the 1,170), all on the 554 clock-tree nets that the tree stage had put on a rule of
double width: the wide wires' joins to the vias' landings are not rectangles. On a 20 by 20 um
window of B9, the same rule with the layers' own width and double spacing left 161 markers and
none of that kind in the first pass, against 430 and 184. The tree stage now keeps only the double
spacing (58018aa). B9's route was stopped in its pass 7 (1,092 markers) after 4 hours 20 minutes
and left no database. Run B10 (B9 with that rule) reached global route with +7.0 ps of setup at SS
and +1.4 ps of hold at FF, no overflow and 1,034,257 um of wire; the narrower trunk widened the
worst clock skew at global route by about 30 ps. Its router's first pass took 35 minutes (B9: 45)
and left 28,447 markers (B9: 34,886), none of the rectangle-only kind. On the window, the new rule routed
to no marker in six passes, the router ending by itself. B10's route was in its second pass when
this README was written and ends with the session; B10's full route is the next step.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 10 uops per cycle | 10.0 | sign-off bench on B7, RTL d24b94a |
| Decode to dispatch | at most 7 cycles | 6 | same |
| Flush to first renamed group | at most 9 cycles | 8 | same |
| Setup at SS, routed | 0 or better | **-12.2 ps WNS, -19.8 ps TNS (miss, 4 endpoints)** | sign-off on B7, 52523cc |
| Hold at SS / TT / FF, routed | 0 or better | +17.7 / +15.8 / +0.5 ps | sign-off on B7 |
| Setup at SS, global route | 0 or better | +7.1 ps WNS, 0 TNS | B7 GR |
| Port registers' clock arrival from their mean | within 62.5 ps (5% of the period) | 36.1 ps at SS (sign-off's port skew); 56.9 ps at SS and 40.3 at FF (`scripts/clock_report.tcl`, extracted) | B7 final |
| Clock slew at TT | at most 60 ps | 38.2 ps | sign-off on B7 |
| Slew at SS | at most 320 ps | **339.7 ps (miss, 17 pins)** | sign-off on B7 |
| IR drop, bumps as sources | at most 3% per rail | VDD 2.52%, VSS 2.45% | sign-off on B7 |
| DRC, routing, LVS | clean | **fail: 37,521 router markers, 2,560 judged deck markers, 1,348 shorts** | sign-off on B7 |
| Power | (reported) | 125.0 mW at TT on the workload | sign-off on B7 |
| Cells | about 50,000 | 53,916 synthesized; 61,651 placed and routed (9,446 SLVT, 4,884 hold cells) | sign-off on B7 |
| Die area (bounding box) | at most 35,304 um2 | 35,303.8 um2 (187.866 x 187.92 um) | sign-off on B7 |
| Utilization over the L-shaped core | 46% at RTL freeze | 46.5% placed; 48.9% routed (own script) | B7 |
| SLVT share | at most 32% of cells | 15.3% (own script) | B7 final |
| Wire length | (reported) | 942,999 um | sign-off on B7 |

`make signoff` (clean checkout to GDS, then every check) has not been timed in one run: the
router's passes until clean do not fit in a working session at this congestion. B8's stages took:
synthesis 7 min (4 threads), floorplan to global placement 20 min (8 threads), scan stitch,
detailed placement, tree and global route 22 min (14 threads), and the router's first three passes
55, 93 and 75 min (12 threads); B9's took 45, 65 and 50 min on 14 threads. For B7, extraction and GDS took 6 min and the
sign-off run 50 min (`-j 6`, beside other runs). A route stopped after a pass and started again
from its database repeats the router's costly first passes (window trial in B8's record), so a
route cannot yet be split over two sessions.

### ECO for integer register 0

A uop whose destination is integer register 0 now takes no tag and writes no map entry
(specification, section Integer register 0). The RTL, model, testbench and design-file changes
are patches in eco/, applied by `make eco-src` to a copy, so the frozen design still builds as
before. The ECO'd copy passes its bench (15 runs, among them `zero_dest`, review row 2's run),
coverage and mutants in CI. The layout ECO (`flow/scripts/eco_zero_dest.tcl`) was tried as run E1
on B7's final database, which is the best routed database but not a closed one
([runs/eco_zero_dest.rst](runs/eco_zero_dest.rst)): it adds an OR5 and an OA21 in each lane,
20 instances of 64,481 (0.03%, limit 2%), moves no cell or macro, and is expected to keep 36.6 ps
of setup at SS at the change's endpoints. Its detailed route did not end: over B7's uncleaned
database each router attempt took about an hour, and three attempts stopped on untouched pins
without access (`DRT-1231`). So there is no ECO'd database, no ECO sign-off and no ECO views yet.
The ECO needs a clean route first.

What `make ci` checks and what it does not:

- `signoff run signoff/rename.toml --only lock,design,bench,coverage,mutants` passes, and so does
  the same run on the ECO'd copy (`make eco-check`, which applies the patches in eco/ to a copy in
  build/eco/src). The bench runs pass in a few seconds of simulation each. Coverage is above 90% of
  lines and branches. Mutants meet both bars, with these survivors listed here. A reset value of
  `landing_odd` in the free list and an inverted write clock of a free-list ring macro change no
  output under any legal input (the first writes a window word that is never counted, the second
  moves a write half a cycle earlier on a word that is never read at that edge). Bits 20 and 29 of
  two 32-bit counters need 2^20 and 2^29 events and are out of reach of a short bench.
- On the ECO'd copy, the review draw `--seed 2` leaves three more survivors, and none of them
  changes an output under legal inputs, so no test was added for them. The argument for each was
  worked out from the RTL and the specification, and the mutant bench was run with each mutant on
  (`random` at seeds 1 to 60 and ten other tests at seeds 3 to 7), each with the same result as the unmutated bench:
  - `r0_branch` stuck at 1 in the checkpoint write enable writes a checkpoint at every pop. The
    extra write goes to the word of the group that leaves R0, which is 1 to 30 groups younger than
    any group in flight, so it never reaches a word that a legal flush reads before that word's own
    branch group rewrites it, and no group leaves R0 while the flush register is high.
  - The write enable of log macro 2 (lanes 4 and 5) stuck at 1 rewrites the word of the group held
    in dispatch at every edge. That word either already holds those bits or belongs to a group that
    has not been dispatched, which is neither a live log word nor the word that recovery replays,
    and it is written in full when that group is dispatched.
  - `words_written == 2'd2` stuck at 1 in the FP ring's even write enable writes a staging word at
    the tail at every edge. The tail passes that word only through a whole-word write to it, and
    refill and restore read only words behind the tail (specification, section Ring against free
    tags), so the stray write never lands on a word that can be read.
  The same probe found that `+test=reset +seed=4` fails with no mutant ("dispatch_valid low in
  the cycle core_rst rose"): the reset test expects a dispatch at that edge, and that seed gives
  none. The configured runs do not use that seed, and the test is listed here as seed-dependent.
- The flow through placement, with the floorplan and scan check `scripts/check_floorplan.tcl`
  (utilization over the L, keep-outs, pin sides and order, macro orientation and queue pairs, scan
  flops and scan enable, SLVT share, routing layers). Scan chains are stitched by the back end, not
  in CI.
- `signoff run --early` on the placed database: lock, placement taps, sdc, constrained and
  exceptions pass. Then the recorded faults on the placed database: a queue macro turned R90 and a
  decode pin moved to the west edge make the floorplan check fail, and reset removed from the map's
  clock-gate enables makes the four-state run fail.
- `scripts/fourstate.sh`: an Icarus run from an all-unknown start in which no control output is
  unknown after reset.

A clean clone of 0138aa1 passed `.ci/run`, started with nothing but PATH set, in 41 minutes on 8
threads beside B8's detailed route on 12 (6 passed, 0 failed); a clean clone of da11d9e passed in
38 minutes beside B8's back-end stages. A clean clone of dc00367 passed `.ci/run` with nothing
else running in 37 minutes on 8 threads (flow 35.0 minutes with the function checks and the ECO'd
copy's checks beside it, early run 1.8 minutes, faults 0.4 minutes; 6 passed, 0 failed). A clean
clone of 025811c passed in 37 minutes beside a detailed route on 8 other threads. A clean clone of 1134b9f passed in 33 minutes beside a route on 6 threads. An earlier
clean clone of 52523cc failed only its faults group, which then ran beside the flow before the
placed database existed. CI is over the 20-minute aim, because placement runs in its routability
mode and through detailed placement, so that the keep-out check is made on a legal placement.

Known weaknesses, beyond the misses in the table: the register port's `reg_wdata` is not read,
because writes only clear counters; it is listed under [[allow]] in `signoff/rename.toml`, and the
structure check passes with it. The macros hang about 21 ps later on the clock tree than the
registers at SS, and the worst setup path is a log macro clocked 61 ps after the map entries that
capture its data; the worst setup and hold paths share only two and four of ten clock levels.
Tree trial T1 brings the macros to 7 ps after the registers, but no routed database has that
tree yet. The trunk halves its sinks by count and, with the middle block of macros in the way,
some clock paths cross the block several times (one ring macro's path turns through six trunk
buffers between x = 72 and 146 um); a trunk laid out around the block is not built.
The port registers' spread of 56.9 ps from their mean at SS (own clock report) leaves 5.6 ps to
the 62.5 ps limit. Hold cells are 4,884, 8% of the placed cells (B9 at global route: 4,809); a trace of B8's
hold cells found 141 of 5,062 before macro inputs and the rest before registers and their
logic, so the registers' clock spread (about 115 ps at SS after the tree), not the macros' hold
needs, sets their number. The ECO stage has not yet run to
its end on a routed database. The testbench does not run in Icarus 13, which crashes on its
constructs, so the four-state run has a bench of its own. The reset test depends on its seed, as
described above.

## Use

The test command is `make ci` (run by `.ci/run`). `make place` builds the flow through placement
(about 30 minutes on 8 threads); `make synth`, `make floorplan`, `make pdn`, `make scan` and
`make place-global` stop earlier. A stage is redone only when the content of its inputs changes.
`NUM_CORES` sets the thread count (default 8).

The back end (`flow/backend.mk`, not in CI) goes on in `build/backend/` (another folder with
`BACKEND_BUILD=...`): `make scan-stitch backend-place cts route-global route eco finish gds`.
Each stage runs a copy of its script taken when it starts. `ROUTE_END_ITER=N` stops the detailed
router (in the routing and ECO stages) after its pass N, counted from 0, and keeps a database that
may not be clean. B6 and B7 were built with `ROUTE_END_ITER=0`, their ECO stages stopped by hand
and their `5_3_eco.odb` copied from `5_route.odb`, as their run records say. The detailed router
takes about 24 GB, so two router runs do not fit in this machine's 47 GB side by side.

- `make signoff` rebuilds everything from a clean checkout to GDS, runs
  `signoff run signoff/rename.toml` (every check, both modes, both corners) and
  `make own-checks` (the floorplan check on the final database, the clock report at both corners,
  the scan shift simulation on the final netlist and the four-state run), and then does the same
  for the ECO with `make eco-signoff`.
- `make views` writes the hand-off views into `build/views/`: GDS, LEF, netlist, pin order, the
  shift mode's SDC, and for each corner (in a session of its own) the Liberty timing model, the
  functional SDC as read and the SPEF. `VIEWS_FROM=FOLDER` takes them from another back-end folder.
- The ECO for integer register 0: `make eco-src` and `make eco-check` (the patched sources and
  their function checks), `make eco-synth` (the ECO'd RTL synthesized, for equivalence),
  `make eco-layout` (the script on the routed database in `ZERO_DEST_IN`, written to
  `ZERO_DEST_OUT`, by default `build/backend` and `build/eco/backend`), `make eco-count`,
  `make eco-finish eco-gds eco-views` and `make eco-signoff`.
- `make clock-report` and `make scan-shift` can be run alone on the final database.

Tools the project needs, all installed on the machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, the
ASAP7 platform of ORFS, Verilator 5, Icarus Verilog 13 and KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; macros and the clock gate behind wrappers |
| sim/ | behavioural models of the three SRAM macros, for simulation only |
| model/ | reference model used by the testbench |
| tb/ | self-checking testbench (`rename_tb`) |
| tests/ | four-state bench and recorded faults |
| flow/ | constraints, ORFS settings and the team's Tcl stages |
| scripts/ | own checks and CI |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | table of runs, run records and the layout picture |
| doc/ | specification, interface, review table, integration notes |
