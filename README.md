# Seacoast-REN rename block

Seacoast-REN is the ten-wide, two-stage register rename block of a server core. It renames one
group of ten uops per cycle against a 64-entry map table in flops (30 read and 10 write ports),
takes new tags from two free lists, keeps 64 checkpoints and a rename log for flush recovery and
retire, and hands renamed groups to dispatch under credit flow control. It is one flat level,
`rename`, on one clock, `core_clk`, at 800 MHz (1.25 ns) in ASAP7 at the SS corner, with 21 SRAM
macros in an L-shaped outline whose northeast notch holds the branch-resolution unit.

![Run B6, routed: placement density over the L-shaped core, macros in outline](runs/b6_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen at bed6943. The outline stated at RTL freeze (specification, section RTL freeze
and outline: a die box of 187.866 by 187.92 um, die_area_um2 35,304, with a 75.114 by 75.06 um
northeast notch) is the one the flow now builds.

**The design is routed but not signed off.** Run B6 (flow f0d93b3, with the ECO stage of fa0b6e7; [runs/backend_third_pass.rst](runs/backend_third_pass.rst))
went from the frozen RTL through scan, the clock tree, global routing, one pass of the detailed
router, extraction and GDS, and then through the whole `signoff run signoff/rename.toml` (both
modes, slow, typical and fast corners). The first run, with no pending list, ended SIGNOFF FAIL
(22 checks passed, 7 failed). Every failed item is now in `signoff/pending` with its figure and
cause, and the second run, on the same database with that list, ends
**SIGNOFF OPEN rename (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
electrical** (22 min 19 s with `-j 12`). Its figures, equal to the first run's, are in
[runs/signoff.csv](runs/signoff.csv). What is open, and why:

- **Routing, DRC and LVS.** The detailed router needs hours of passes at this design's congestion
  (B3's second pass took 2.5 hours), so B6 was routed with one pass and carries 53,613 router
  markers, 1,791 shorts that LVS traces (one joins VDD and VSS), and 3,307 judged DRC markers in
  the 73 windows the deck drew, 96% of them at a router marker. Spreading the placement
  (density 0.50, one free site beside each cell) took the first pass's markers from 70,328 (B5)
  to 53,613. The supply grid's 7,236 via stacks from the M2 rails to the M9 straps draw markers
  on M3 and M6; most of M2's are at the cells' pins.
- **IR drop:** 6.5% on VDD and 10.5% on VSS (limit 3%), worst at the top row of queue macros.
  The grid is to be rebuilt with straps between M2 and M9.
- **Timing:** setup -24.0 ps at SS (19 endpoints), hold -2.7 ps at TT and -4.6 ps at FF, and 163
  slew misses at SS. On B6 the ECO stage's repair reached +5.5 ps of setup and +5.2 ps of hold in
  its own timing, before routing, but its router pass over the dirty database ran as long as the
  route itself and was stopped, so the final database is the routed one without the ECO.
- **Clock slew:** 373 register clock pins over 60 ps at TT (worst 184 ps). 87 of 2,044 clock nets
  reach a load over 50 um from their driver (up to 145 um); B5 was not measured this way.

Passed on B6: lock, design, bench, coverage, mutants, gatesim (synthesized and final netlists),
size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, power
(127 mW on the workload at TT), sdc, constrained, exceptions, goals, faults; antenna is N/A
(the kit has no antenna rules). Port registers' clock arrivals lie within 60.4 ps of their mean
at SS (limit 62.5 ps). The project's own checks on B6's final database pass: floorplan targets
and chains, the clock report, the scan shift of all 16 chains on the final netlist, and the
four-state run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 10 uops per cycle | 10.0 (`FIGURE uops_per_cycle`) | sign-off bench on B6, RTL bed6943 |
| Decode to dispatch | at most 7 cycles | 6 | same |
| Flush to first renamed group | at most 9 cycles | 8 | same |
| Setup at SS, routed | 0 or better | **-24.0 ps WNS, -174.7 ps TNS (miss)** | sign-off on B6, flow fa0b6e7 |
| Hold at FF / TT, routed | 0 or better | **-4.6 / -2.7 ps (miss)** | sign-off on B6 |
| Setup at SS, global route | 0 or better | +6.0 ps WNS, 0 TNS | B6 GR, flow f0d93b3 |
| Port registers' clock arrival from their mean | within 62.5 ps (5% of the period) | 60.4 ps at SS (sign-off); 52.4 ps at SS and 52.3 at FF (`scripts/clock_report.tcl`, extracted) | B6 final |
| Clock slew at TT | at most 60 ps | **184.4 ps (miss, 373 pins)** | sign-off on B6 |
| Slew at SS | at most 320 ps | **392 ps (miss, 163 pins)** | sign-off on B6 |
| IR drop, bumps as sources | at most 3% per rail | **VDD 6.5%, VSS 10.5% (miss)** | sign-off on B6 |
| DRC, routing, LVS | clean | **fail: 53,613 router markers, 1,791 shorts** | sign-off on B6 |
| Power | (reported) | 127 mW at TT on the workload | sign-off on B6 |
| Cells | about 50,000 | 53,477 synthesized; 63,465 placed and routed (9,077 SLVT) | sign-off on B6 |
| Die area (bounding box) | 35,304 um2 as stated at RTL freeze | 35,303.8 um2 (187.866 x 187.92 um) | sign-off on B6 |
| Utilization over the L-shaped core | 46% at RTL freeze | 46.5% placed; 50.0% routed (own script) | B6 |
| SLVT share | at most 32% of cells | 14.3% (own script) | B6 final |
| Wire length | (reported) | 959,045 um | sign-off on B6 |

`make signoff` (clean checkout to GDS, then every check) has not been timed: with the router's
default of passes until clean, it would not end at this congestion. B6's stages took, on 6 to 14
threads: floorplan to global placement 12 min, stitch and detailed placement 3 min, tree 16 min,
global route 8 min, one router pass 45 min (14 threads), extraction and GDS 5 min, and the
sign-off run 36 min (`-j 14`).

`FIRST_HALF_LANES` is 5: of 4, 5 and 6 lanes it gives the fewest cells (runs S2 to S4 in
[runs/half_lanes.rst](runs/half_lanes.rst)). All three are 7 to 8% above the 50,000-cell estimate.
The design is neither padded nor cut to meet it.

What `make ci` checks and what it does not:

- `signoff run signoff/rename.toml --only lock,design,bench,coverage,mutants,faults` passes. The 11
  bench runs pass in about 2 s of simulation. Coverage is above 90% of lines and branches. Mutants
  meet both bars, with these survivors listed here. A reset value of `landing_odd` in the free list
  and an inverted write clock of a free-list ring macro change no output under any legal input (the
  first writes a window word that is never counted, the second moves a write half a cycle earlier
  on a word that is never read at that edge). Bits 20 and 29 of two 32-bit counters need 2^20 and
  2^29 events and are out of reach of a short bench.
- The flow through placement, with the floorplan and scan check `scripts/check_floorplan.tcl`
  (utilization over the L, keep-outs, pin sides and order, macro orientation and queue pairs, scan
  flops and scan enable, routing layers). Scan chains are reported as not stitched yet, which is a
  listed skip and not a pass. Two recorded faults (a queue macro turned R90, a decode pin moved to
  the west edge) make the check fail.
- `signoff run --early` on the placed database: lock, placement taps, sdc, constrained and
  exceptions pass.
- `scripts/fourstate.sh`: an Icarus run from an all-unknown start in which no control output is
  unknown after reset. A recorded fault (reset removed from the map's clock-gate enables) makes it
  fail.

A clean clone of commit 9a37db3 passed `.ci/run` with HOME unset in 32 minutes with 8 threads
(flow 25.6, function checks 4.8, early run 1.7, four-state run under 1; 4 passed, 0 failed). An
earlier clean-clone run, started with nothing but PATH set, failed only its four-state step for
want of FLOW_HOME, which `scripts/ci.sh` now defaults to the Makefile's place. CI is over the 20-minute aim, because the flow runs through detailed placement so
that the keep-out check is made on a legal placement.

Known weaknesses: the register port's `reg_wdata` is not read, because writes only clear
counters; it is listed under [[allow]] in `signoff/rename.toml`, and the structure check passes
with it. The clock tree's leaf delay buffers lengthen each leaf's own clock path, which on-chip
variation charges to hold (6,213 hold cells in B6, 5,725 in B5, against 4,999 hold buffers in
B2). In B6 the macros hang later on the tree than the registers (405 to 558 ps against a mean of
413 ps at the tree step), which costs hold buffers at their write-data pins. The ECO stage has
not yet run to its end on a routed database. The testbench does not run in Icarus 13, which
crashes on its constructs, so the four-state run has a bench of its own.

## Use

The test command is `make ci` (run by `.ci/run`). `make place` builds the flow through placement
(about 30 minutes on 8 threads); `make synth`, `make floorplan`, `make pdn`, `make scan` and
`make place-global` stop earlier. A stage is redone only when the content of its inputs changes.
`NUM_CORES` sets the thread count (default 8).

The back end (`flow/backend.mk`, not in CI) goes on in `build/backend/` (another folder with
`BACKEND_BUILD=...`): `make scan-stitch backend-place cts route-global route eco finish gds`.
Each stage runs a copy of its script taken when it starts. `ROUTE_END_ITER=N` stops the detailed
router (in the routing and ECO stages) after its pass N, counted from 0, and keeps a database that
may not be clean; B6 was built with `ROUTE_END_ITER=0`, its ECO stage stopped by hand and its
`5_3_eco.odb` copied from `5_route.odb`, as runs/backend_third_pass.rst records.

- `make signoff` rebuilds everything from a clean checkout to GDS, runs
  `signoff run signoff/rename.toml` (every check, both modes, both corners) and then
  `make own-checks`: the floorplan check on the final database, the clock report at both corners,
  the scan shift simulation on the final netlist and the four-state run.
- `make views` writes the hand-off views into `build/views/`: GDS, LEF, netlist, pin order, and
  for each corner (in a session of its own) the Liberty timing model, the SDC as read and the SPEF.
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
