=================================
Back end, fifth pass (run B8)
=================================

Run B8 took two changes, each from the marker table of B7's one router pass, through the whole
back end from synthesis. The second was undone after B8 had started, because it raised the
supply drop at the macros over its limit (section Macro stacks and IR drop below).

==========================  ================================================================
Change                      Cause in B7
==========================  ================================================================
Three cells barred          AO221x1, AO33x2 and OA33x2 drew 1.2 to 1.9 router markers each
Sparser macro stacks        2,761 M6 markers over the macros, at the stacks from their M5
                            straps to M8
==========================  ================================================================

Where B7's markers lie
======================

Each marker of B7's router report (``5_route_drc.rpt``, 33,832 markers with a box; the router's
own count is 37,521) was given to the standard cell whose outline holds the marker's centre, or
else marked as lying over a macro, within 4 um of a macro, or elsewhere among the rows. The
count per cell type against the number of such cells in the database (all layers)::

  cell type               markers   cells   per cell
  (no cell)                11,033
  OA22x2_ASAP7_75t_R        5,133   7,630     0.67
  SDFHx1_ASAP7_75t_L        3,129   5,495     0.57
  AO221x1_ASAP7_75t_SL      1,820     942     1.93
  ICGx2_ASAP7_75t_L           923     302     3.06
  AND4x1_ASAP7_75t_SL         903   2,693     0.34
  OAI22x1_ASAP7_75t_R         878   1,958     0.45
  BUFx2_ASAP7_75t_L           681   5,182     0.13
  AO33x2_ASAP7_75t_R          654     380     1.72
  AO221x1_ASAP7_75t_R         258     163     1.58
  OA33x2_ASAP7_75t_R          173     144     1.20
  NAND2x1_ASAP7_75t_R         379   3,221     0.12
  INVx1_ASAP7_75t_R           138   3,776     0.04

Most logic cells draw about 0.1 marker for each pin (NAND2x1 0.12 with three pins, OA22x2 0.67
with five, SDFHx1 0.57 with five signal pins). AO221x1 (in all three thresholds), AO33x2 and
OA33x2 draw two to three times that for each pin, and synthesis can build their functions from
other cells, so they are barred (``DONT_USE_CELLS`` in the Makefile). The clock gates (ICGx2 to
ICGx5, 3 to 5 markers each) are needed and stay.

The markers that lie on no cell::

  layer   over a macro   within 4 um of one   among the rows
  M2            0               90                1,438
  M3            0               81                1,538
  M4           73              175                2,064
  M5           74              209                1,428
  M6        2,761               44                  251

M6's markers over the macros are at the stacks from the macros' M5 straps to M8 (B7's record).
For B8, ``flow/scripts/pdn.tcl`` (commit e95daf2) kept those stacks only at every fourth M8
strap of each net, one every 2.16 um along each macro strap, the same straps over every macro:
8,984 of 35,752 shapes (vias and their M6 and M7 landings) stayed.

Router trials on a window of B7
===============================

To judge changes to the grid, the global route's derating and the cells' padding at the
detailed router without a whole route, B7's global-routed database was cut down to the cells
inside a 40 by 40 um window of the west arm's rows (x 10 to 50 um, y 60 to 100 um; 4,798 cells
and 5,503 nets, the whole grid kept) and routed globally and in detail on 4 threads, by a
scratch script that is not part of the flow. Markers are the router's count after each pass:

=======================================  ========  ========  ===========================
Window trial                             Pass 0    Pass 1    Time of pass 0 (4 threads)
=======================================  ========  ========  ===========================
B7 as built                              1,994     576       6.2 min (23.3 CPU-min)
rails' stacks to M9 removed              1,875     499       6.1 min
stock derating, 0.25 on every layer      3,014     stopped   5.9 min
two free sites beside each cell          1,991     563       4.8 min (18.3 CPU-min)
=======================================  ========  ========  ===========================

The rails' stacks cost 6% of the window's markers, so they are kept. The stock derating gives
half as many markers again as B7's, so B7's derating is kept. Two free sites beside each cell
gave the same markers and 22% less router time in the first pass, and 2% fewer markers after
the second; that does not pay for the wider spread and a new synthesis key, so one site stays.
In every trial the first pass leaves markers at about one pin in ten across the whole window,
so each of the first passes reworks nearly every region; the third pass (pass 2) of the first
trial had reached 70% with 457 markers after 5.5 minutes when it was stopped.

Synthesis to global route
=========================

B8 was built from synthesis (commit da11d9e; the RTL is d24b94a, as in B7) with 14 threads for
the back-end stages.

=====================================  ======================  ======================
Stage figure                           B7                      B8
=====================================  ======================  ======================
Synthesized cells                      53,937                  53,942
Setup at placement, ideal clocks       +82.6 ps                -49.3 ps (1 endpoint)
Tree: leaves, clock gates with clones  573, 430                604, 459
Setup before repair after the tree     -150.3 ps               -195.2 ps
Setup after repair after the tree      +15.0 ps                +10.4 ps
Hold cells                             4,884                   5,124
Tree stage's end (SS setup, FF hold)   +1.5 / +8.9 ps          +15.0 / +7.0 ps
Global route (SS setup, FF hold)       +7.1 / +0.2 ps          +10.1 / +1.3 ps
Global route overflow                  0                       0
Global route wire                      not read                1,042,129 um
=====================================  ======================  ======================

Placement's one miss with ideal clocks is the output ``dispatch_valid`` from ``flush_valid_q``
(699.3 ps against 650 ps allowed before the tree sets the port budgets); the tree stage's repair
closes it.

The tree's size trim now takes up to six rounds a level instead of two. It did not narrow the
spread: the leaves stayed at -30.2 to +58.9 ps about their mean after six rounds (B7: -27.5 to
+62.3 after two), and each round after the second resized fewer drivers. The outliers sit at
the ends of their ladders. The macros' clock pins came out at a mean of 355.9 ps against the
gated registers' 332.3 ps, with the two free-list ring macros of the even half latest (449.9 ps
for ``int_freelist.ring_even``, 426.2 ps for ``fp_freelist.ring_even``). A trace of that clock
path on the tree stage's database shows why: the rows stop at x = 75.3 um and start again at
x = 145.3 um beside the middle block of macros, so the ring macro's leaf buffer stands 28 um east
of its clock pins, and its path from the root turns through six trunk buffers across the middle
block (root at the west pin, then x = 72.5, 71.7, 108.3, 146.4, 146.5 and 72.5 um) before its
free driver and leaf. The trunk halves its sinks by count and puts each buffer between its two
halves, which the macro block in the middle of the L pushes to far points. The global route's
worst hold skew, -145.8 ps, is between a register and that ring macro. The tree is left as
built in B8; a trunk laid out around the middle block is the next change to the tree.

B8's hold cells were traced on its global-routed database, following each hold cell's output
through further hold cells to what it feeds: of 5,062, 141 end at macro inputs, 2,625 at
registers, 1,749 at other logic and 547 at both. The hold cells are thus set by the spread of
the registers' clock arrivals (294.2 to 409.4 ps at SS after the tree, placement parasitics),
not by the macros' hold needs.

Detailed route
==============

B8 was routed with the router's default schedule, with no cap on its passes (12 threads). Its
first pass took 55 minutes and left 33,844 markers (B7: 37,521 after its one pass on 6 threads)
and 916,635 um of wire (B7: 942,999)::

  [INFO DRT-0199]   Number of violations = 33844.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    436      0    653      0     54      0     20      0
  EOL                  0   1899      0    254      0    253      0     77      0     15      0      1
  Metal Spacing      420    610      0    866      0   1398      0    907      0    555      0     19
  NS Metal             0      0      0      0      0      6      0      0      0      0      0      0
  Recheck              5   2660      0   1574      0    657      0    230      0     23      0      6
  Rect Only            0    876      0    450      0   1410      0    961      0     23      0      0
  Short                0   1554     42   1041      6    514     62    439      3     40      1      7
  eolKeepOut           0  10255      0    915      0   1180      0    416      0     48      0      3

In the router's table M6 fell from 3,307 markers to 704 with the sparser macro stacks. M2 went
from 18,235 to 17,854, so barring the three cells lowered M2's count by 2% in the first pass.

The second pass took 93 minutes and left 10,097 markers (17 CPU-hours; peak 28.8 GB)::

  [INFO DRT-0199]   Number of violations = 10097.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    167      0    120      0     21      0     10      0
  EOL                  0    518      0     89      0     90      0     27      0      5      0      1
  Metal Spacing      268    172      0    452      0    323      0     99      0    202      0      4
  NS Metal             0      0      0      0      0      3      0      0      0      0      0      0
  Recheck              2    158      0     82      0      8      0      0      0      0      0      0
  Rect Only            0    915      0    418      0    991      0    689      0     11      0      0
  Short                0    252     10    837      1     83      0     17      1     17      0      0
  eolKeepOut           0   2172      0    256      0    468      0    109      0     26      0      3

The third pass took 75 minutes (13 CPU-hours) and left 8,971 markers, 11% fewer::

  [INFO DRT-0199]   Number of violations = 8971.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    147      0    147      0     20      0     22      0
  EOL                  0    426      0     80      0    105      0     22      0      1      0      3
  Metal Spacing      235    116      0    382      0    254      0     96      0    112      0      3
  NS Metal             0      0      0      0      0      1      0      0      0      0      0      0
  Recheck              0    139      0     88      0      7      0      0      0      0      0      0
  Rect Only            0    880      0    362      0    931      0    552      0      3      0      0
  Short                0    242     10    700      1     90      4     24      0     13      0      3
  eolKeepOut           0   1873      0    267      0    492      0    103      0      6      0      9

The fourth pass is the first that reroutes only around markers. It had reached 60% after 23
minutes with 5,498 markers counted when this record was written; the route was still running
and is stopped with the session, so B8 has no routed database.

The first two passes kept the ratio that the window trial had (1,994 to 576 there, 33,844 to
10,097 here, both about 30%), so the window's later passes are a guide to the whole block's.

Can a route be split across sessions?
-------------------------------------

The router's first three passes took 3 hours 43 minutes on 12 threads, more than a working
session leaves for sign-off after them. A route stopped after a pass (``ROUTE_END_ITER``)
and started again from its database would let it run over two sessions, so this was tried on
the window: routed to the end of its second pass (576 markers, 21 minutes on 3 threads beside
B8's route), written, read again, global-routed incrementally as the ECO stage does, and routed
again. The router began its schedule afresh, ripping up and rerouting every region in its first
pass (8.3 minutes, 18 CPU-minutes against 23 for the window's first pass from scratch) and
ending it with 545 markers. A restarted route thus repeats the costly early passes instead of
going on from where it stopped, as the ECO stages' router passes over B6's and B7's databases
did. The run was stopped there. The router's single-step mode (``detailed_route
-single_step_dr`` with ``drt::step_dr``, which takes each pass's settings) might resume at a
later pass's settings; it was not tried.


Macro stacks and IR drop
========================

While B8 routed, the thinning was judged for supply drop by running sign-off's own IR scripts
(those of B7's sign-off run, with B7's instance power and bump sources) on B7's final database
with its macro stacks thinned as B8's grid thins them::

  macro stacks kept            VDD worst drop     VSS worst drop
  every M8 strap (B7)          17.64 mV  2.52%    17.14 mV  2.45%
  every second strap           20.23 mV  2.89%    21.43 mV  3.06%
  every fourth strap (B8)      25.64 mV  3.66%    28.52 mV  4.07%

The worst drop lies at the macros' supply pins in each case, so the stacks over the macros carry
a large share of the macros' current path, and the limit of 3% does not allow thinning them.
B8's grid therefore misses the IR limit by its own estimate, and ``pdn.tcl`` is back to B7's
macro grid for the next run. The M6 markers over the macros (about 2,700 in B7's first pass,
7% of its markers) stay with it.

Tree trial T1: macro leaves on the trunk
========================================

The tree stage ran again on B8's detailed placement in a separate folder, with one change: each
macro's leaf buffer hangs from the trunk directly instead of from a free driver, so the macros
are one stage shallower than the registers and the size trim evens them out. Both trees at
the tree stage (slow corner, placement parasitics; arrivals in ps)::

  figure                                B8 tree           T1 tree
  leaves after trim, about their mean   -30.2 to +58.9    -28.5 to +35.6
  gated registers' mean arrival         332.3             328.0
  macro clock pins' mean arrival        355.9             334.9
  latest macro clock pin                449.9             428.9
  hold TNS before repair, SS / FF       -22,971 / -45,996 -19,064 / -32,960
  hold cells added                      5,124             4,851
  setup after the stage's repair, SS    +15.0             +33.2
  hold after the stage's repair, FF     +7.0              +8.0
  cells at the stage's end              62,005            61,721

The macros now come 7 ps after the gated registers on average instead of 24, and the repair
needs 273 fewer hold cells. The global route of T1 (route stage's global step, 2 threads) ended
with no overflow, +7.2 ps of setup at SS and +0.6 ps of hold at FF (B8: +10.1 and +1.3 ps),
1,033,425 um of wire (B8: 1,042,129) and a worst hold skew of -128.6 ps (B8: -145.8 ps). The even free-list ring macros are still the latest (428.9 ps),
since their leaves stand 28 um from their clock pins across the middle block's channel, which
has no rows. The change is in ``flow/scripts/cts.tcl`` for the next run; B8 keeps its own tree.

Run B9 to global route
======================

B9 takes B7's grid back, keeps the three barred cells and takes T1's tree (commit 6dd447c). It
was built from the floorplan to global route on 3 threads beside B8's route:

=====================================  ======================  ======================
Stage figure                           B8                      B9
=====================================  ======================  ======================
Tree stage's end (SS setup, FF hold)   +15.0 / +7.0 ps         +34.7 / +9.0 ps
Hold cells                             5,124                   4,809
Macro clock pins' mean, gated regs'    355.9, 332.3 ps         337.4, 333.7 ps
Latest macro clock pin                 449.9 ps                414.2 ps
Cells at the tree stage's end          62,005                  61,565
Global route (SS setup, FF hold)       +10.1 / +1.3 ps         +7.5 / +0.1 ps
Global route overflow, wire            0, 1,042,129 um         0, 1,034,422 um
Worst hold skew at global route        -145.8 ps               -127.0 ps
=====================================  ======================  ======================
