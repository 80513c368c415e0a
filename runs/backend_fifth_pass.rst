=================================
Back end, fifth pass (run B8)
=================================

Run B8 takes two changes, each from the marker table of B7's one router pass, through the whole
back end from synthesis.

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
``flow/scripts/pdn.tcl`` now keeps those stacks only at every fourth M8 strap of each net, one
every 2.16 um along each macro strap, the same straps over every macro: 8,984 of 35,752 shapes
(vias and their M6 and M7 landings) stay.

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
