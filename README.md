# Seacoast-REN rename block

Seacoast-REN is the ten-wide, two-stage register rename block of a server core. It renames one
group of ten uops per cycle against a 64-entry map table in flops (30 read and 10 write ports),
takes new tags from two free lists, keeps 64 checkpoints and a rename log for flush recovery and
retire, and hands renamed groups to dispatch under credit flow control. It is one flat level,
`rename`, on one clock, `core_clk`, at 800 MHz (1.25 ns) in ASAP7 at the SS corner, with 21 SRAM
macros in an L-shaped outline whose northeast notch holds the branch-resolution unit.

![Placed design, run P3: placement density over the L-shaped core, macros in outline](runs/place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst)
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The full-size design is placed (run P3) and has been taken through scan stitching, the clock
tree and global routing in a first back-end pass (B1, [runs/backend_first_pass.rst](runs/backend_first_pass.rst)).
It is not routed in detail and not signed off. The clock tree leaves about 250 ps of skew between
gated and free branches, which hold repair covered with 9,068 buffers (64,753 cells); balancing the
tree, detailed routing, extraction, GDS, the hand-off views and a complete sign-off run are the next
work. The RTL is not frozen yet, so the outline is not fixed.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 10 uops per cycle | 10.0 (`FIGURE uops_per_cycle`) | bench test=workload, 4737971 |
| Decode to dispatch | at most 7 cycles | 6 | bench test=latency, 4737971 |
| Flush to first renamed group | at most 9 cycles | 8 | bench test=flush, 4737971 |
| Setup at SS, placed, ideal clocks | about -62 ps or better at this stage | +85.1 ps WNS, 0 TNS | P3, RTL e064b98 |
| First-half tag path (review finding 10) | reported | +375.1 ps | P3, RTL e064b98 |
| Cells | about 50,000 | 53,685 synthesized, 54,530 placed | S2 and P3 |
| Utilization over the L-shaped core | 46% at RTL freeze | 46.8% | P3 |
| SLVT share | at most 32% of cells | 15.6% placed (not yet measured by an own script) | P3 |
| Hold, IR drop, DRC, LVS, antennas, power | per the limits | not run | |

`FIRST_HALF_LANES` is 5: of 4, 5 and 6 lanes it gives the fewest cells (runs S2 to S4 in
[runs/half_lanes.rst](runs/half_lanes.rst)). All three are 7 to 8% above the 50,000-cell estimate.
The design is neither padded nor cut to meet it. The outline is provisional (186.57 um square, notch
74.63 by 74.52 um) until RTL freeze.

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
counters, so the structure check will flag an unread input. The worst placed paths run from log
macro 4 through the flush replay into the map entries, with two overloaded gates (slews of 192 and
203 ps) that repair after the clock tree must fix. The testbench does not run in Icarus 13, which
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
