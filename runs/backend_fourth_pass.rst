==================================
Back end, fourth pass (run B7)
==================================

Run B7 takes four changes through the whole back end. Each answers a cause found in run B6
(see the third pass's record). The placement, tree and routing stages are all new, so B7 starts
from synthesis.

=========================  ==============================================================
Change                     Cause in B6
=========================  ==============================================================
Reset copies (d24b94a)     The worst setup path (-24.0 ps) started at the single reset
                           register and crossed its fan-out tree
Power grid (4bd2bf8)       IR drop of 6.5% (VDD) and 10.5% (VSS), mostly in the mesh
Routing capacity (3250dfa) Router markers on M2 to M4 (36,097 of 42,800 reported) with M6
                           and M7 under a fifth full
Clock tree (e74b7a8)       373 register clock pins over 60 ps at TT, nine delay buffers in
                           series at the root, leaf nets up to 145 um
=========================  ==============================================================

Power grid and bumps
====================

The grid was judged before placement, on B6's routed database with its grid replaced, by
running sign-off's own IR scripts (the files it writes under ``build/signoff/rename/ir``) with
the new bump sources. Replacing B6's grid with itself gave B6's 6.50% again, so the trials
compare directly. Each part's share was found by running the analysis again with that part at
negligible resistance (the Seacoast-REN register rename specification, section IR drop).

============================================  ==========  ==========  ===========
Grid and bumps (B6 placement and power)       VDD         VSS         Stacks
============================================  ==========  ==========  ===========
B6 grid, B6 bumps (VSS offset in x and y)     6.50%       10.51%      7,236
B6 grid, VSS 25 um east of VDD in each row    12.02%      11.33%      7,229
M8 every gap, M9 1.8 um every 10 um           4.97%       4.81%       7,206
as above, M9 2 um, bumps centred on the die   3.13%       3.27%       7,236
M9 1.5 um every 5 um, stacks on every strap   2.19%       2.33%       13,837
M9 1.5 um every 5 um, stacks on every second  2.49%       2.45%       6,976
============================================  ==========  ==========  ===========

The last row is the grid of B7 (with 1.44 um straps, for 1.06 um of spacing to the next
strap). pdngen ties every rail to every M9 strap of its net, so the straps without stacks are
drawn by ``pdn.tcl`` after pdngen and joined to M8 with pdngen's own via for that crossing.

The bump grid is an assumption of the block (the Seacoast-REN integration notes, section
Power). With VSS offset from VDD in both directions, as in B6, VSS had 8 bumps over the L
against VDD's 12 and none within 38 um of the north edge. B7 puts both rails in the same rows,
VSS 25 um east of VDD, and centres the columns and rows on the die's box.

Placement
=========

Global placement now runs in its routability mode with the derated capacity that global
routing uses (M2 0.45, M3 0.35, M4 0.25, M5 0.15, M6 and M7 0.10). Its congestion estimate
stayed above 1.0 in 15.6% of the tiles, and inflating cells did not lower it, so it kept the
spread it had (``GPL-0089``). Global routing with the same derating then found no overflow.
Placement repairs slew and capacitance with 20% to spare.

======================  =============  =============
Placement               P5 (B6)        P6 (B7)
======================  =============  =============
Setup, ideal clocks     +27.7 ps       +82.6 ps
Utilization over the L  46.5%          46.5%
SLVT share              not read       16.9%
======================  =============  =============

Clock tree
==========

The tree stage now builds the tree itself instead of calling the stock builder. Registers are
clustered into leaves of at most 20 within 30 um, each clock gate (cloned where its registers
spread over 80 um, 190 clones on B6's placement) and each macro gets a leaf buffer beside its
loads, and a trunk from the west pin halves its sinks for four levels, with each buffer midway
between its halves. Cell sizes are then trimmed against each level's mean arrival. There are
no delay-buffer chains.

To compare the two trees on one placement, the old stage also ran on P6 (B7a).

=============================================  ===========  ===========  ===========
Tree stage                                     B6           B7a (old)    B7 (new)
=============================================  ===========  ===========  ===========
Setup slow / hold fast, end of stage (ps)      +0.9 / -8.9  +1.2 / +0.4  +1.5 / +8.9
Hold buffers added                             not read     5,356        4,884
Standard cells and macros after the stage      not read     62,995       61,620
Global route: setup slow / hold fast (ps)      +6.0 / +0.2  +27.8 / +1.2 +7.1 / +0.2
=============================================  ===========  ===========  ===========

On B6's placement the new stage left no register clock pin over 60 ps at TT (B6's stage 288,
worst 234.5 ps), used 915 clock cells (2,044), and its widest gated subtree spans 75 um half
perimeter (245 um). Those figures come from a measurement script that is not in the project.
``scripts/clock_report.tcl`` on B7's global-route database, with placement parasitics, puts
the port registers within 57.1 ps of their mean at SS and 36.3 ps at FF (limit 62.5 ps), and
the macros' clock pins at 313.1 ps mean against the registers' 289.3 ps at SS.

What the new tree misses: the worst setup and hold paths of the tree stage share only three
of ten clock levels, because their ends lie in opposite halves of the die; the hold cells are
only 9% fewer than with the old stage on the same placement; the macros still arrive about
24 ps after the registers; and the port registers' margin to the 62.5 ps window is small.

Global route
============

Both B7 runs routed globally with no overflow under the derated capacity. B7's usage of the
derated capacity was M2 55%, M3 59%, M4 45%, M5 41%, M6 25%, M7 22%, and its wire length
1,069,644 um (B6 1,080,859 um with a flat 0.20 derate). B7 has no slew, capacitance or fanout
miss at global route.

Rebuild
=======

The machine that held B7's databases was replaced before B7's detailed route ended, so B7 was
built again from a clean checkout of 52523cc. Synthesis and placement came from the clean-clone
CI run of that commit (29.4 minutes for the flow on 8 threads), and the back end ran on 8
threads. The rebuild gave the same figures as the first build at every stage that both reached
(tree stage 61,620 cells, +1.5 ps setup at SS and +8.9 ps hold at FF; global route +7.1 ps and
+0.2 ps), so the stages repeat exactly with a pinned thread count.

Detailed route
==============

The first build's uncapped route was lost with the machine. In the rebuild an uncapped route
(8 threads) and a route capped after its first pass (``ROUTE_END_ITER=0``, 6 threads) were
started side by side from the same global route. Together they held 44 of the machine's 47 GB,
so the uncapped one was stopped at 70% of its first pass, with 17,838 markers counted by then
against B6's 27,278 at the same point. The capped route is B7's. It took 83 minutes on 6
threads (beside a CI run for part of the time) and ended with 37,521 markers against B6's
53,613, and 942,999 um of wire against 959,045 um::

  [INFO DRT-0199]   Number of violations = 37521.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    445      0    720      0     39      0     33      0
  EOL                  0   1949      0    296      0    292      0     87      0     28      0      5
  Metal Spacing      339    620      0   1001      0   1415      0   1060      0   2981      0     41
  NS Metal             0      0      0      0      0      9      0      0      0      0      0      0
  Recheck              4   2638      0   1598      0    682      0    251      0     34      0     13
  Rect Only            0    798      0    440      0   1265      0    862      0     21      0      0
  Short                0   1615     47   1052     15    524     71    400      2    123      1     16
  eolKeepOut           0  10615      0   1084      0   1382      0    458      0    120      0     30

M2 to M5 lost between a third and a half of their markers, and M6 gained: 3,264 markers on M6
against B6's 896. The report's markers were matched against the supply vias in the final DEF
(a marker counts as near a via when its centre lies within 0.3 um of the via's)::

  layer  markers  with a supply net  near an M6-level supply via  near a rail stack
  M2      15,514          13                   9%                      9%
  M3       5,071       1,274                  32%                     32%
  M4       5,181         198                  10%                     10%
  M5       3,004         118                  17%                     17%
  M6       3,264       3,099                  96%                     12%
  random points                                14%                      6%

The M6 markers are spacing between signal wires and the supply vias that join the macros' M5
straps to the M8 straps above them. With an M8 strap in every rail gap (0.54 um pitch), each
macro strap takes a via at every M8 strap it crosses: 8,946 single-cut stacks from M5 to M8
over the 21 macros, each with a landing on M6 and M7, where signals cross the macros. The
rail stacks (6,976) still draw markers on M3, at five times the random rate. M2's markers have
no supply net in them: they are end-of-line keep-outs and shorts at the cells' pins.

The fix that follows from this is a macro grid that joins each macro strap to M8 at fewer
straps (for example only where the rails' stacks land), which keeps M6 and M7 free over the
macros for signals. It is a new grid, so placement, the tree and routing must run again, and it
did not fit in this pass: it is the first change of the next one.

Timing ECO stage
================

The ECO stage extracted the routed database and timed it at both corners::

  eco_start: slow setup WNS -12.2 ps TNS -19.8 ps, hold WNS 17.4 ps TNS 0.0 ps
  eco_start: fast setup WNS 354.3 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
  eco: 17 slew and 0 capacitance misses
  [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
  [INFO RSZ-0094] Found 7 endpoints with setup violations.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco: 10 new, moved or resized cells, 89 cells beside them, 268 nets to route again

Its router pass then had to work over the whole uncleaned database, as in B6: two untouched map
registers had no pin access (``DRT-1231``) and their nets were routed again, and the pass had
reached 20% after 28 minutes on 8 threads, beside the sign-off run. With the 47 GB that the
machine has, it could not run beside the integer-register-0 ECO's router pass (about 24 GB each),
and it was stopped so that the ECO could be tried. B7's final database (folder
``build/backend_b7dr``) is therefore the routed database with ``5_3_eco.odb`` copied from
``5_route.odb`` by hand, as B6's was, and the finishing stage and GDS were run on it by their
own commands.

Sign-off of B7
==============

The first sign-off run on B7 (``-j 6``, 50 minutes beside the ECO's router) ended SIGNOFF FAIL
only because rows in ``signoff/pending`` no longer had anything under them (IR drop, clock slew
and hold) and because the cell area had moved from the recorded figure. The rows were removed or
rewritten and the second run recorded its figures.

=====================================  ======================  ======================
Sign-off item                          B6                      B7
=====================================  ======================  ======================
Setup at SS (func)                     -24.0 ps, 19 endpoints  -12.2 ps, 4 endpoints
Hold, worst corner                     -4.6 ps (FF)            +0.5 ps (FF)
Slew at SS                             163 pins, worst 392 ps  17 pins, worst 339.7 ps
Clock slew at TT, worst                184.4 ps, 373 pins      38.2 ps, none over 60
Port skew, sign-off's figure (SS)      60.4 ps                 36.1 ps
IR drop VDD / VSS                      6.5% / 10.5%            2.52% / 2.45%
Router markers (sign-off's count)      not read                31,637
Judged deck markers                    3,307                   2,560
LVS shorts                             1,791                   1,348
Power on the workload (TT)             127 mW                  125.0 mW
Placed cells                           63,465                  61,651
=====================================  ======================  ======================

The worst setup path starts at a rename log macro (``history.log.gen_bank[4]``), whose clock
arrives at 333.5 ps through its own leaf buffer, and ends at a map entry whose clock arrives at
272.6 ps. The two clock paths share the root and the first trunk buffer, two of ten levels. The
worst hold path (FF, +0.5 ps) runs from a queue tail register to a queue macro and shares four
of ten levels. ``scripts/clock_report.tcl`` on the final database, with the finishing stage's
extraction::

  clock pins        count earliest     mean   latest     skew from mean     (SS)
  registers          5502    249.2    295.5    371.5    122.3     76.0
  macros               40    271.0    317.0    381.2    110.2     64.2
  port registers     1320    254.0    299.5    356.4    102.4     56.9

  registers          5502    157.0    186.1    247.1     90.1     61.0     (FF)
  macros               40    170.6    202.5    253.3     82.6     50.8
  port registers     1320    158.9    189.1    229.4     70.5     40.3

The macros still hang about 21 ps after the registers on average, and the worst setup path is a
macro clocked 61 ps after its capturing register. Hold cells are 4,884 (B6: 6,213).

The clock nets of B7's final database (``scripts/layout_picture.tcl`` with ``PICTURE_CLOCK=1``)
show the trunk from the west pin and the leaves over their registers. The dense patch of leaf
wiring at the east edge of the lower arm was not analysed in this pass.

.. image:: b7_clock_tree.png

The static drop of B7 (sign-off's voltage files drawn by ``scripts/ir_map.py``, worst drop per
micron, blue for none and red for 3%) peaks at the macros' supply pins in the southeast and
along the north edge of the west arm, 17.6 mV on VDD and 17.1 mV on VSS.

.. image:: b7_ir_vdd.png
.. image:: b7_ir_vss.png

The project's own checks pass on B7's final database: the floorplan check (48.9% over the L,
SLVT 15.3%, 16 chains of 343 to 344 flops, every item), the scan shift of all 16 chains on the
final netlist, and the four-state run.
