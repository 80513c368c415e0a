# Seacoast-REN rename block

Seacoast-REN is the ten-wide, two-stage register rename block of a server core. It renames one
group of ten uops per cycle against a 64-entry map table in flops (30 read and 10 write ports),
takes new tags from two free lists, keeps 64 checkpoints and a rename log for flush recovery and
retire, and hands renamed groups to dispatch under credit flow control. It is one flat level,
`rename`, on one clock, `core_clk`, at 800 MHz (1.25 ns) in ASAP7 at the SS corner, with 21 SRAM
macros in an L-shaped outline whose northeast notch holds the branch-resolution unit.

![Run B11, routed with no router marker: placement density over the L-shaped core, macros in outline](runs/b11_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**Open: two slew misses reported from a build elsewhere.** From a clean checkout of f4c6cfc, with
`NUM_CORES` at its default of 8, `make signoff` failed sign-off's slew check at SS in both modes
on two machines elsewhere: `wire13116/A` 359.4 ps and `core.stage1.s1_lane[4].uop[33]$_DFF_P_/D`
328.1 ps, against 320 ps (misses, not repeated here). Here the same build (run B12) passed
sign-off's electrical check, worst 318.2 ps at `_59805_/A`, with those two pins at 41.8 ps and
124.9 ps: the layout built there differs from this machine's, and why was not found (here the
checkout's path changed no database up to placement, and 8 threads gave the figures of 14 at every
stage). The timing ECO now runs in rounds: each later round repairs, on its own extraction, what
the round before left over a limit, and a last round still over one is printed as UNMET and left
to sign-off. On this machine B12's route ends clean in round 1 with the database that f4c6cfc
wrote, and `make signoff` of this flow on 8 threads from B12's routed database (run B12R, exit 0
in 2 h 24 min) gave **SIGNOFF PASS rename** (30 passed) and **SIGNOFF PASS rename_eco** (31
passed), with B11's and E3's figures, and passed the own checks of both levels. With a driver
slowed by a test fault (365.0 ps), round 2 buffered the net, routed 14 nets again and ended clean
(316.8 ps); with the slowed cell held do-not-touch it ended unmet. Whether the rounds clear the
two misses on the machines where they were seen is not shown. Record:
[runs/slew_eco_rounds.rst](runs/slew_eco_rounds.rst).

**Release 1.0.1: both levels pass sign-off: `rename` (the frozen design, run B11 with its timing
ECO) and `rename_eco` (the ECO for integer register 0 on it, run E3).** Release 1.0.1 mends the
event counters after reset, times `scan_en` in `shift`, reads the SDC after the parasitics
wherever the flow times, and compares the timing ECO's slack with its margins
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)). It was built with the back end of commit
f4c6cfc, which release 1.1 began (spare-cell groups, the new tree stage with the scan chains
taken leaf by leaf, hold repaired to 10 ps at the tree stage and at global route), and with M6
derated over the macros for global routing.

- **Frozen level, run B11: SIGNOFF PASS rename**, 29 passed with `--record` and 30 passed with
  `--release` (record 18 of 18 against runs/signoff.csv, faults 4 of 4, the release-only fault
  among them).
- **ECO'd level, run E3: SIGNOFF PASS rename_eco**, 30 passed with `--record` and 31 passed with
  `--release` (record 18 of 18, faults 2 of 2). 20 of 62,442 instances touched (0.03%), every
  macro kept.
- Both modes at the SS, TT and FF corners; `signoff/pending` is empty. The project's own checks
  pass on both final databases (floorplan, clock report, scan enable timing, scan shift,
  four-state; touched-instance count on the ECO'd one). Figures are in the table under Targets.
- Both `--release` runs, the own checks and the views of both levels come from one `make release
  NUM_CORES=14` on the build folder that held the routed database (run R3, 48 min 23 s, in the
  record). `make signoff` has not been timed in one piece from an empty build folder for this
  release.
- The detailed router ended by itself with no marker after pass 7 (1 h 37 min on 14 threads).
  The ECO routers (the timing ECO's and the ECO for integer register 0's) end with markers that
  their own check does not find on the written databases and that sign-off's routing, DRC and
  LVS checks do not report; that check finds others, on the routing stage's database too (Open
  items).

Release 1.0.1 is rebuilt from a clean checkout of commit f4c6cfc by `make release NUM_CORES=14`
(not timed for this release; Use below). With the default of 8 threads, a clean build of that
commit failed sign-off on slew elsewhere (above); here the same build on 8 threads (run B12) gave
B11's figures at every stage and passed sign-off's electrical check. The previous release, 1.0 (commit e5392fc), is rebuilt from its own commit:

    git checkout e5392fc
    make release NUM_CORES=14

**Release 1.0: both levels pass sign-off: `rename` (the frozen design, run B10 with its timing ECO) and
`rename_eco` (the ECO for integer register 0 on it, run E2).** Each passed a recording run and a
`--release` run of `signoff run` (release bars: nothing open, figures within 2% of
[runs/signoff.csv](runs/signoff.csv)): SIGNOFF PASS rename, 30 passed, and SIGNOFF PASS
rename_eco, 31 passed, both modes at the SS, TT and FF corners; `signoff/pending` is empty. The
project's own checks pass on both databases (`make own-checks`, `make eco-own-checks`).

**Release 1.0 is commit e5392fc.** `make release NUM_CORES=14` on a clean clone of e5392fc
with an empty HOME, alone on the machine, rebuilt both levels from an empty build folder to GDS,
ended in SIGNOFF PASS rename (30 passed) and SIGNOFF PASS rename_eco (31 passed), both with
`--release`, passed the project's own checks on both final databases and wrote the views of
both, with exit status 0 in **4 h 34 min 20 s** (16,460 s; run R1,
[runs/release_1_0.rst](runs/release_1_0.rst)). Its `make signoff` part (everything but the
views) took 4 h 27 min 40 s, of which the frozen level about 3 h 48 min and its detailed router
3 h 03 min: over the 4 hours asked (below). Every figure of its two sign-off reports but the RTL
simulation's run time equals that of the B10 and E2 runs in the table, and each report's record
check passed 18 of 18 against [runs/signoff.csv](runs/signoff.csv). A second machine repeated it with the same figures (run R2, below).

**Second machine (run R2, commit dbc7bec).** Commit dbc7bec changes only the order of
`make signoff`'s work: its independent parts run side by side (below, Use). `make release
NUM_CORES=14` on a clean clone of it, empty HOME, alone on a second machine of the same kind,
ended with exit status 0 in **3 h 37 min 38 s**; its `make signoff` part took about **3 h 32 min
31 s**, within the 4 hours asked (router 2 h 40 min on this machine, 34.6 minutes from the
router's end to the last check against about 64 in R1). SIGNOFF PASS rename and rename_eco with
`--release`, record 18 of 18 each, own checks passed, and every figure equal to R1's
([runs/release_1_0.rst](runs/release_1_0.rst)). `lock` was not applicable in that clone, which had
no locked files beside it.

How the two databases were built (records in [runs/backend_sixth_pass.rst](runs/backend_sixth_pass.rst)
and [runs/eco_zero_dest.rst](runs/eco_zero_dest.rst)):

- `make route BACKEND_BUILD=build/backend_b10 NUM_CORES=14`: 3 h 14 min (synthesis to global
  route 20 min, the detailed router 2 h 52 min, ending by itself after pass 32 with no marker,
  29.7 GB at its peak). Two builds on two machines gave the same figures up to the router's last pass.
- The timing ECO stage (`flow/scripts/eco.tcl`, 6 threads) repaired hold by swapping 38 cells to
  another threshold-voltage flavour of the same layout (32 on the failing data paths, 6
  clock-tree cells), which needs no routing: hold -16.9 to +6.2 ps at FF, setup +19.3 to +9.4 ps
  at SS. Extraction, the ECO, finishing and GDS took about 6 minutes.
- The ECO for integer register 0 (below): global step about 10 minutes on 4 threads, detailed
  route 13.6 minutes on 12 threads, finishing and GDS about 5 minutes.
- `signoff run` took 15 to 17 minutes for each level on 7 or 8 threads.

### ECO for integer register 0 (run E2)

A uop whose destination is integer register 0 takes no tag and writes no map entry
(specification, section Integer register 0). The RTL, model, testbench and design-file changes
are patches in eco/, applied by `make eco-src` to a copy, so the frozen design still builds as
before; the ECO'd copy passes its bench (15 runs, among them `zero_dest`, review row 2's run),
coverage and mutants in CI. The layout ECO (`flow/scripts/eco_zero_dest.tcl`) on B10's final
database gates each lane's destination valid bit with an OR5 and an OA21, 20 added instances, and
moves, resizes or removes none: 20 of 64,433 instances touched (0.03%, limit 2%, every macro kept,
`make eco-count` on the final database). The router is handed only the 357 touched nets and ends
by itself with no marker after 5 passes. Equivalence proves the ECO'd layout against the ECO'd
RTL, [frozen] finds the outline, pins and pin order unchanged, and the bench runs on the ECO'd
netlist. Hold at FF is thinner than the frozen database's (+2.8 against +6.2 ps): a rerouted net
beside one clock trunk net adds 3.8 fF of coupling to it and moves the even integer ring macro's
clock 3.6 ps later ([runs/eco_zero_dest.rst](runs/eco_zero_dest.rst)).

## Targets

Release 1.0.1's levels are run B11 (RTL 0c32891, flow 8f2fa86) and run E3, the ECO for integer
register 0 on it (record [runs/release_1_0_1.rst](runs/release_1_0_1.rst)): `signoff run --record`
and `--release` on each final database, and the own checks on the same databases. Release 1.0's
columns are run B10 with its timing ECO and run E2 on it (commit e5392fc), each with `--record`
and `--release`.

| Target | Specification | Release 1.0.1 frozen (B11) | Release 1.0.1 ECO'd (E3) | Release 1.0 frozen (B10) | Release 1.0 ECO'd (E2) |
|---|---|---|---|---|---|
| Throughput | 10 uops per cycle | 10 (sign-off bench) | 10 | 10 (sign-off bench) | 10 |
| Decode to dispatch | at most 7 cycles | 6 | 6 | 6 | 6 |
| Flush to first renamed group | at most 9 cycles | 8 | 8 | 8 | 8 |
| Setup, SS / TT / FF | 0 or better | +4.9 / +237.6 / +355.1 ps (func); shift over 4.39 ns, `scan_en` included | +5.0 / +237.9 / +355.4 ps; shift over 4.39 ns | +9.4 / +294.5 / +370.0 ps (func; shift over 4.4 ns) | +13.5 / +294.5 / +372.3 ps |
| Hold, both modes, SS / TT / FF | 0 or better | +18.9 / +10.7 / +5.1 ps | +19.0 / +11.0 / +5.1 ps | +6.6 / +10.2 / +6.2 ps | +7.8 / +9.7 / +2.8 ps |
| `scan_en` at SE and test-enable pins, shift, SS / TT / FF (own) | 0 or better | setup +4,395.9 / +4,492.7 / +4,555.1 ps, hold +49.3 / +48.6 / +42.4 ps | setup +4,396.7 / +4,494.1 / +4,556.0 ps, hold +49.2 / +49.6 / +43.2 ps | not timed | not timed |
| Slew and capacitance, every corner | at most 320 ps, Liberty's caps | 0 misses (worst 318.2 ps at SS; the same on 8 threads here, B12 and B12R); the same commit built on 8 threads elsewhere: 2 misses at SS, worst 359.4 ps (miss, not repeated here) | 0 misses (worst 317.6 ps at SS) | 0 misses (worst 313 ps at SS) | 0 misses (worst 314 ps) |
| Clock slew at TT | at most 60 ps | 28.2 ps | 28.2 ps | 56.8 ps | 56.8 ps |
| Port registers' clock arrival from the mean (sign-off, func) | within 62.5 ps | 45.6 / 40.5 / 37.5 ps (SS / TT / FF) | 44.7 / 39.9 / 36.9 ps | 37.9 / 39.4 / 40.5 ps | 41.2 / 42.3 / 43.2 ps |
| IR drop, bumps as sources | at most 3% per rail | VDD 2.51%, VSS 2.45% | VDD 2.51%, VSS 2.45% | VDD 2.51%, VSS 2.44% | VDD 2.51%, VSS 2.44% |
| Routing, DRC, LVS | clean | sign-off routing, DRC (judged rules) and LVS pass; detailed router ended with 0 markers | the same (the ECO's router reported markers that its own check does not find, Open items) | the same | the same |
| Power | (reported) | 126.66 mW at TT on the workload | 126.68 mW | 124.78 mW | 124.82 mW |
| Cells | about 50,000 | 53,733 synthesized; 59,612 placed less taps and fillers, 54 spare groups among them | 53,675 synthesized (ECO'd RTL); 59,632 placed | 53,921 synthesized; 61,603 placed (4,809 hold cells) | 53,794 synthesized; 61,623 placed |
| Die area (bounding box) | at most 35,304 um2 | 35,303.8 um2 | the same outline ([frozen]) | 35,303.8 um2 | the same outline ([frozen]) |
| Utilization over the L-shaped core | 46% at RTL freeze | 48.7% (own check) | 48.7% | 49.0% (own check) | 49.0% |
| SLVT share | at most 32% of cells | 15.4% (own check) | 15.5% | 14.8% (own check) | 14.8% |
| Scan chains and shift | 16 chains | 16 of 343 to 344 flops, all shift (own) | the same | 16 of 343 to 344 flops, all shift (own) | the same |
| Wire length | (reported) | 941,381 um | 941,887 um | 909,971 um | 911,950 um |
| Instances touched by the ECO | at most 2% | — | 20 of 62,442 (0.03%), macros kept | — | 20 of 64,433 (0.03%), macros kept |
| `make signoff` from a clean checkout | within 4 hours | not timed in one piece | (in the same run) | 3 h 32 min 31 s (R2): met | (in the same run) |

The own clock report (`make clock-report`) gives each database's insertion delays; the frozen
database's are in [doc/integration.rst](doc/integration.rst).

### Release 1.1 targets

Release 1.1 is measured against release 1.0 on the same measures. Its column gives the best
trial so far, with its run and stage. Run B11 of release 1.0.1, routed with the back end that
release 1.1 began, is in the table under Targets and not repeated here
([runs/release_1_1.rst](runs/release_1_1.rst)). Figures at the tree stage or global route are
estimates from placement or global-route parasitics, not sign-off's.

| Target (release 1.1) | Release 1.0 | Release 1.1 so far | State |
|---|---|---|---|
| Register clock arrivals at SS, no derates | 79.4 ps range (B10, final) | 68.9 ps at the tree stage, 80.2 ps at global route (C3) | open, 40 ps asked |
| Mean insertion at SS, no derates | 299.7 ps (B10, final) | 314.6 ps at the tree stage, 324.8 at global route (C3; B10R 318.0 and 329.5 at the same stages) | open |
| Each macro's clock pin from its registers' mean | -21 to +66 ps (B10R, tree stage) | -22 to +20 ps (C3, tree stage) | open, within 10 ps asked |
| Clock slew at TT | 56.8 ps (B10) | 39.7 ps at SS at global route, largest register pin (C3) | open, 55 ps asked |
| Hold at FF, both levels | +6.2 / +2.8 ps | +10.0 ps at global route (M2), not routed | open, +10 ps asked |
| Hold cells | 4,809 | 1,968 (M2: 1,894 at the tree stage, 74 at global route) | open, 1,500 asked |
| Setup at SS | +9.4 ps | +16.5 ps at global route (M2) | open, +9.4 ps asked |
| Power at TT | 124.78 mW | not routed | open, 118.5 mW asked |
| Placed cells less taps, fillers and spares | 61,603 | 58,885 at global route (M2) | open, 58,300 asked |
| Spare groups within 25 um of every core point | none | 54 groups; 24.45 um over every point with a row within 21 um, 38.2 um over the middle macro block, which has no rows | open (see Open items) |
| Router ends by itself within ten passes | 33 passes (B10) | not routed | open |
| `make signoff`, both levels | 3 h 32 min 31 s (R2) | not run | open, 3 hours asked |
| ECO: coupling added to any clock net | 3.8 fF (E2) | not run | open, 1 fF asked |

## Open items and known weaknesses

Main after release 1.0.1 ([runs/slew_eco_rounds.rst](runs/slew_eco_rounds.rst)):

- **Slew misses of a build elsewhere (miss).** Commit f4c6cfc built with the default 8 threads
  failed sign-off's slew check at SS in both modes on two machines elsewhere: `wire13116/A`
  359.4 ps and `core.stage1.s1_lane[4].uop[33]$_DFF_P_/D` 328.1 ps against 320 ps. Here the same
  build (B12) passed sign-off's electrical check (318.2 ps worst; those pins 41.8 ps and 124.9 ps),
  so the layout built there is another, and why was not found. The timing ECO in rounds repairs
  what its own extraction finds over a limit after a reroute (shown on a test fault here), but
  it is not shown that it clears those two misses there; they stay open until a build on such a
  machine passes. A miss that three rounds leave is printed as UNMET and the stage goes on to
  sign-off.
- The rounds repair slew only up to the limit (no margin), as before; the worst data slew is
  318.2 ps at SS against 320 ps on this machine's layout. A later round costs one more detailed
  route of the touched nets (16 min 37 s for 14 nets in the repaired fault).
- The trial ECO in rounds (commit 20e99bb, backed out) touched 515 nets against 267, and its
  router's markers on nets that kept their wires fell to about 2,050 and then rose past 3,000 after
  its pass 57, each pass then taking up to 10 minutes; it was stopped in pass 59.

Release 1.0.1 ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)):

- **The ECO routers' markers.** The timing ECO's router reports 877 markers after every pass from
  its fifth to its 64th on nets that kept their wires all over the block, and the router of the
  ECO for integer register 0 reports 67 after each of its last 42 passes (10 of them shorts, two
  with VSS); each stage writes its database anyway. The router's own check (`drt::check_drc`, in
  16 tiles over the whole die) finds none of those markers on the written databases. It finds
  instead about 1,100 markers on each database, the routing stage's too, after whose pass 7 the
  router itself reported none: 1,112 there (714 end-of-line keep-out, 168 spacing, 99 corner
  spacing, 90 end-of-line spacing, 40 minimum width, and one short between
  `core.map.restore_fp[6]` and the pin of the checkpoint's FP macro), 1,114 after the timing ECO
  (7 new, 5 gone) and 1,120 after the ECO for integer register 0 (15 new, 9 gone, at the rerouted
  nets). Sign-off's routing (0 shorts, 0 rule violations), DRC (the judged rules, on its windows)
  and LVS checks pass on both final databases. Why the router's reports and its check disagree was
  not found.
- **Thin figures.** Setup is +4.9 ps at SS and hold +5.1 ps at FF on both levels, the timing
  ECO's margins. The worst data slew is 318.2 ps at SS against 320 ps. The registers' late
  arrivals at SS without derates span 268.1 to 360.6 ps (92.4 ps; B10 79.4 ps; own clock
  report). Power is 126.66 mW at TT (B10 124.78 mW).
- The timing ECO reads its worst slacks from the worst path, because the timer's worst-slack
  record went stale after `replace_cell`. The total negative slack that it prints after the swaps
  comes from the same record and is wrong there (nothing is decided on it).
- `make signoff` and `make release` of release 1.0.1 have not been timed from an empty build
  folder (run R3 started from the routed database).

Release 1.1, from its trials so far ([runs/release_1_1.rst](runs/release_1_1.rst)):

- **The tree's spread.** The new tree narrows the registers' arrivals at the tree stage from 88.2
  to 68.9 ps, but regions whose trunk wires run long (the south middle, by the log macros) stay
  about 30 ps late, since no cell size undoes a wire and a larger raise of the target would pad
  and delay every other branch. The routes widen the spread again (80.2 ps at global route in
  C3). Sizing the tree again on the global routes raised its mean by 11 ps and cost 18 ps of setup
  (C3G), so it was dropped.
- **Hold cells.** Most of release 1.0's hold cells lifted scan inputs that already held by a few
  ps to the tree stage's 15 ps margin. Taking the chains leaf by leaf removes two thirds of the
  shift paths between leaves, but 3,366 endpoints still fall under the margin in C3 (1,949 scan
  inputs, about 500 data inputs from input ports, about 720 macro inputs). Repairing to 10 ps at
  the tree stage as well as at global route (M2) gives 1,968 hold cells; how much hold detailed
  routing then takes has not been measured.
- **Router hot spot.** The macros' stack landings close M6 tracks over each macro that the
  global router counted as free (run W0, `scripts/window_route.tcl`). The routing stage now
  derates M6 over the macros for global routing, and B11's router ended by itself after pass 7
  with no marker over log macro 0 from pass 4 on (runs/release_1_0_1.rst). The grid with wider
  macro straps that the window trial also cleared is not on main.
- **Spare reach.** The rows stop short of the middle macro block (the checkpoint and free-list
  macros, about x 75 to 145 um, y 57 to 113 um), and a point there lies up to 34.8 um from the
  nearest row, so no group on a row can come within 25 um of it. The groups come within 24.45 um
  of every point that has a row within 21 um, and within 38.2 um of every point of the core.
  `scripts/count_spares.tcl` holds each point to 25 um, or to its nearest row's distance plus
  4 um where no row lies within 21 um, and prints both figures. Rows in the 8 um channel between
  the checkpoint and free-list macros would be cut to under the 12 um that the floorplan keeps.

Release 1.0: sign-off leaves nothing open on either database. What it and the project's own
checks show as thin or unmeasured:

- **`make signoff` time rests on the router.** Serial (R1, first machine) it took 4 h 27 min 40 s,
  over the 4 hours asked; with its parts side by side (R2, dbc7bec, second machine) 3 h 32 min
  31 s. The detailed router is 2 h 40 min to 3 h 03 min of it, and its tail (below) over 1.5
  hours; the margin under 4 hours has been measured once, on one machine. Shortening the router
  means routing the frozen design again, which would no longer be the signed-off database.
- **Thin margins.** Hold is +6.2 ps at FF on the frozen database and +2.8 ps on the ECO'd one;
  the flow's hold repair at global route aims at 0 ps and detailed routing took 18 ps from it, so
  the next route should repair hold at global route with a margin. B10's route was kept, since
  any change upstream routes again (3 hours). Setup is +9.4 ps at SS (from a log macro's read
  data to the even integer ring macro's read address). Clock slew at TT is 56.8 ps against 60.
- **Own clock report against sign-off's port skew.** The report's first table mixes each port
  register's derated late arrival with its derated early one (the SDC's 5% on-chip variation
  each way), and so reads 65.4 ps from the mean at SS and 59.9 at FF on B10 (69.5 and 63.2 on E2)
  where sign-off reads 37.9 and 40.5 (41.2 and 43.2). With the derates taken off, the late
  arrivals of the 1,320 port registers it finds lie within 39.5 ps of their mean at SS and 44.2 at
  FF on B10 (43.5 and 47.3 on E2), which is what sign-off's figure measures. The bar is sign-off's
  check, and the report does not judge it.
- **Router time.** Four passes take the markers from 28,447 to 18 in 75 minutes; the next 28
  passes, 1 h 40 min, most of them on one thread, circle over 1 to 29 M6 markers at one place
  over log macro 0, where signal wires to the log macros' write data pins meet the via stacks
  from the macros' M5 straps to M8. That spot is not fixed.
- **ECO routing.** The ECO's router takes the clock trunks' double-spacing rule off the nets that
  keep their wires, because it held those wires to the rule at the buffers' pins where the
  routing stage's router had accepted them (1,300 markers that could not fall). Sign-off's
  routing check holds such nets to the LEF's spacing, as the note of its run says. The ECO also
  reroutes the nets of cells within a micron of a new cell, so that the router finds their pins;
  one of them now runs beside a clock trunk net (above).
- **What sign-off does not judge or cannot see** (its own notes): the DRC deck ran on 73 of the
  die's 361 windows, and 41,082 (frozen) and 41,218 (ECO'd) markers in 17 rules that stock blocks
  also break are not judged; ASAP7 has no LVS deck, so LVS traced metal to the cells' pins and
  extracted no device; the SRAM macros are black boxes with typical-only timing, so macro paths,
  macro power and the IR drop near the macros are estimates; 5 of 20,066 RTL compare points rest
  on 20,000 random cycles, not a proof; power has no glitch power.
- The register port's `reg_wdata` is not read (writes only clear counters); it is listed under
  [[allow]] in `signoff/rename.toml`.
- Hold cells are 4,809, 7.8% of the placed cells; they are set by the registers' clock spread
  (79 ps at SS without derates in the own report), not by the macros.
- The testbench does not run in Icarus 13, which crashes on its constructs, so the four-state run
  has a bench of its own. The reset test depends on its seed (below).

## What CI checks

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
  clock-gate enables makes the four-state run fail. A third fault takes a functional flop out of
  its chain in the back end's placed database and must make the floorplan check fail. It runs
  only in `--release` sign-off runs, because CI builds no back end. Its build and command were run
  by hand on a copy of such a database, where the check failed with
  `FAIL scan_chains 5501 of 5502 SI pins connected`. B11's `--release` sign-off ran it and passed
  its faults check (4 of 4).
- `scripts/fourstate.sh`: an Icarus run from an all-unknown start in which no control output is
  unknown after reset.

A clean clone of ba35a36 passed `.ci/run` with an empty HOME and `../shared` beside it in
1,498 s (6 passed; flow through placement 1,402 s), at low priority beside B11's timing ECO and
sign-off. A clean clone of dbc7bec passed `.ci/run` with an empty HOME in 755 s (12 min 35 s; 6 passed,
flow through placement 692 s, function 206 s and ECO copy 335 s beside it, then the early run
41 s and faults 12 s), alone on a second machine of the same kind (15 cores, 47 GB), whose flow
ran faster than the first's. On the first machine a clean clone of 8c9fc2c took 1,080 s (flow
1,009 s), and earlier clean clones 22 to 41 minutes, most of it placement in its routability mode
and through detailed placement, so that the keep-out check is made on a legal placement. CI aims at 20 minutes.

## Use

The test command is `make ci` (run by `.ci/run`). `make place` builds the flow through placement
(about 30 minutes on 8 threads); `make synth`, `make floorplan`, `make pdn`, `make scan` and
`make place-global` stop earlier. A stage is redone only when the content of its inputs changes.
`NUM_CORES` sets the thread count (default 8).

The back end (`flow/backend.mk`, not in CI) goes on in `build/backend/` (another folder with
`BACKEND_BUILD=...`): `make scan-stitch spares backend-place cts route-global route eco finish gds`.
Each stage runs a copy of its script taken when it starts. `ROUTE_END_ITER=N` stops the detailed
router (in the routing and ECO stages) after its pass N, counted from 0, and keeps a database that
may not be clean. B6 and B7 were built with `ROUTE_END_ITER=0`, their ECO stages stopped by hand
and their `5_3_eco.odb` copied from `5_route.odb`, as their run records say. The detailed router
takes about 24 GB, so two router runs do not fit in this machine's 47 GB side by side.
The timing ECO stage (`make eco`) runs `flow/scripts/eco.tcl` in rounds, up to `ECO_ROUNDS`
(default 3): round 1 on the routed database, each later round on the database and extraction of
the round before, until a round's own extraction finds no setup miss at SS, no hold miss at FF and
no pin over its slew or capacitance limit (`5_3_eco_roundN.status`: clean or unmet; the pins over
their limits in `reports/5_3_eco_roundN_electrical.rpt`). `make eco-fault-repaired` and
`make eco-fault-held` slow a driver in round 1's database (`tests/faults/eco_slow_driver.tcl`)
and run round 2 on it in `build/eco_fault/`: the first must end clean, the second (the cell held
do-not-touch) unmet. Each takes one router run.

- `make signoff` rebuilds everything from a clean checkout to GDS, runs
  `signoff run signoff/rename.toml` (every check, both modes, the SS, TT and FF corners) and
  `make own-checks` (the floorplan check on the final database, the clock report at both corners,
  the scan enable timing in shift at SS, TT and FF, the scan shift simulation on the final netlist
  and the four-state run), and then does the same
  for the ECO. It is one make of up to four parts side by side: the ECO'd RTL is synthesized
  beside the frozen level, and after the frozen level's final database the ECO layout and its
  sign-off run take NUM_CORES less SIDE_CORES threads (default 4) while the frozen sign-off run
  and then the own checks of both levels take SIDE_CORES. `make signoff-frozen` stops after the
  frozen level.
  `SIGNOFF_FLAGS=--release` (or `--record`) is handed to both sign-off runs. `make release` is
  `make signoff SIGNOFF_FLAGS=--release` followed by the views of both levels.
- `make views` writes the hand-off views into `build/views/`: GDS, LEF, netlist, pin order, the
  shift mode's SDC, the SPEF for each corner, and for the slow, typical and fast corners (each in a
  session of its own) the Liberty timing model and the functional SDC as read. `VIEWS_FROM=FOLDER`
  takes them from another back-end folder.
- The ECO for integer register 0: `make eco-src` and `make eco-check` (the patched sources and
  their function checks), `make eco-synth` (the ECO'd RTL synthesized, for equivalence),
  `make eco-layout` (the script on the routed database in `ZERO_DEST_IN`, written to
  `ZERO_DEST_OUT`, by default `build/backend` and `build/eco/backend`), `make eco-count`,
  `make eco-finish eco-gds eco-views` and `make eco-signoff`.
- `make clock-report`, `make scan-enable-timing` and `make scan-shift` can be run alone on the
  final database. The scan enable timing gives setup and hold at every scan flop's SE pin and
  every clock gate's test enable in `shift`, one corner a session, and fails on a negative slack
  or an untimed pin. The clock
  report also gives the tree by level and each macro's clock against the registers that write and
  read it. `make count-spares` counts the spare groups and their reach (`SPARES_DB`, by default the
  spares stage's database), and `make power-groups` splits a sign-off run's power by group
  (`POWER_GROUPS_FROM`, by default build/signoff/rename, with the cells of `POWER_GROUPS_DB`).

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
