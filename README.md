# Seacoast-REN rename block

Seacoast-REN is the ten-wide, two-stage register rename block of a server core. It renames one
group of ten uops per cycle against a 64-entry map table in flops (30 read and 10 write ports),
takes new tags from two free lists, keeps 64 checkpoints and a rename log for flush recovery and
retire, and hands renamed groups to dispatch under credit flow control. It is one flat level,
`rename`, on one clock, `core_clk`, at 800 MHz (1.25 ns) in ASAP7 at the SS corner, with 21 SRAM
macros in an L-shaped outline whose northeast notch holds the branch-resolution unit.

![Run B5 after global routing: placement density over the L-shaped core, macros in outline](runs/b5_global_route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen at bed6943, and the outline for the next layout pass is stated in the
specification (section RTL freeze and outline): a die box of 187.866 by 187.92 um
(die_area_um2 35,304) with a 75.114 by 75.06 um northeast notch, for 46.0% over the L-shaped
core from the frozen RTL's placed database (P4, 12,908 um2). This pass still uses the trial
outline (186.57 um square, notch 74.63 by 74.52 um, 46.7%).

The frozen RTL has been taken through scan stitching, the clock tree and global routing (runs B2
to B5, [runs/backend_second_pass.rst](runs/backend_second_pass.rst)). It is not routed in detail:
the detailed router's first pass over B3 took 101 minutes and left 71,734 markers, most of them
on M2, and its second pass was stopped at 40% once B3's tree was found too wide (port registers
up to 142 ps after the mean at the slow corner, once legalized). B4 legalizes inside the tree's
balancing rounds, and B5 also fixes the tree in place before hold repair: B5's port registers
lie within 55.5 ps of the registers' mean at the slow corner (placement parasitics), and B5's
global route is the start of the next detailed route. There is therefore no
routed database, GDS, complete sign-off run, hand-off views or `make signoff` wall time yet.
A trial global route that halved M2's capacity moved a third of M2's wire up but cost 125 ps of
setup before repair, and repair did not converge, so it was not kept.
Sign-off's logic checks (size, structure, equiv, rtl, crossings, gatesim) pass on B3's
global-route netlist, and the function checks (lock, design, bench, coverage, mutants, faults)
on the frozen RTL.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 10 uops per cycle | 10.0 (`FIGURE uops_per_cycle`) | bench test=workload, bed6943 |
| Decode to dispatch | at most 7 cycles | 6 | bench test=latency, bed6943 |
| Flush to first renamed group | at most 9 cycles | 8 | bench test=flush, bed6943 |
| Setup at SS, placed, ideal clocks | about -62 ps or better at this stage | +125.7 ps WNS, 0 TNS | P4, RTL bed6943 |
| Setup at SS, global route, propagated clocks | 0 or better | +8.2 ps WNS, 0 TNS | B5 GR, flow e546047 |
| Hold at FF, global route | 0 or better | +0.2 ps WNS, 0 TNS | B5 GR |
| Port registers' clock arrival from the registers' mean, slow / fast | within 62.5 ps (5% of the period) | -46.3 to +55.5 / -26.0 to +35.2 ps, placement parasitics (B3: up to +142) | B5 GR, `scripts/clock_report.tcl` |
| Cells | about 50,000 | 53,498 synthesized, 54,020 placed, 61,618 after the tree | S5, P4, B5 |
| Utilization over the L-shaped core | 46% at RTL freeze | 46.7% on the trial outline; 46.0% on the stated outline | P4 |
| SLVT share | at most 32% of cells | 16.8% placed, 14.7% after the tree (own scripts) | P4, B5 |
| Hold buffers | as few as the tree allows | 5,721 (B1: 9,068, B2: 4,999) | B5 CTS |
| IR drop, DRC, LVS, antennas, power | per the limits | not yet run on a routed database | |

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

A clean clone of commit 8ee47ea passed `.ci/run` in 30 minutes with 8 threads (flow 23, function
checks 4.5, early run 2, four-state run under 1). That is over the 20-minute aim, because the flow runs through detailed
placement so that the keep-out check is made on a legal placement.

Known weaknesses: the register port's `reg_wdata` is not read, because writes only clear
counters; it is listed under [[allow]] in `signoff/rename.toml`, and the structure check passes
with it. The clock tree's leaf delay buffers lengthen each leaf's own clock path, which on-chip
variation charges to hold (5,721 hold buffers in B5 against 4,999 in B2). The testbench does not run in Icarus 13, which
crashes on its constructs, so the four-state run has a bench of its own.

## Use

The test command is `make ci` (run by `.ci/run`). `make place` builds the flow through placement
(about 30 minutes on 8 threads); `make synth`, `make floorplan`, `make pdn`, `make scan` and
`make place-global` stop earlier. A stage is redone only when the content of its inputs changes.
`NUM_CORES` sets the thread count (default 8).

The back end (`flow/backend.mk`, not in CI) goes on in `build/backend/` (another folder with
`BACKEND_BUILD=...`): `make scan-stitch backend-place cts route-global route eco finish gds`.
Each stage runs a copy of its script taken when it starts.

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
