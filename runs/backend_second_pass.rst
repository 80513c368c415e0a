==================================================
Frozen RTL to GDS and the first full sign-off (B3)
==================================================

Runs S5, P4, B2 and B3 start from the frozen RTL (bed6943). Each back-end run has its own
build folder; both corners (slow: SS Liberty; fast: FF) are loaded in the flow's sessions,
and sign-off times each corner in a session of its own. Figures in ps unless named.

S5 and P4: the frozen RTL
=========================

Sign-off's RTL comparison of B1's netlist failed on 72 registers of one free list's staging
entries and the 128 ring-macro inputs they feed::

  FAIL rtl 4 of 6 items passed, 459 s
   fail registers: 72 of 5510 registers' next states differ from the RTL: int_freelist.staging.entry[0][0], ...
   note: 32 registers of the final netlist have no partner: int_freelist.staging.entry[0][10], ...

Synthesis had read the integer list's unpacked ``entry`` array as a memory of 16-bit words
(the array is read at ``slot`` and ``slot + 8`` together) and named the registers by word,
``entry[0..8][0..15]``, while the RTL has ``entry[0..16][0..7]``. The floating-point list's
copy kept its names. The entries are now one packed array, which cannot become a memory. The
bench passes unchanged. This is the last RTL change; the RTL is frozen at bed6943.

- S5: 53,498 cells with the 21 macros, 11,926.5 um2 (S2: 53,685, 11,912).
- P4: 54,020 placed cells plus taps; setup +125.7 ps WNS at the slow corner with ideal
  clocks; 46.7% over the L-shaped core (12,908 of 27,654 um2); SLVT 16.8%. The floorplan
  check passes every item but ``scan_chains``, which is skipped before stitching.

B2: the macros at the registers' mean arrival
==============================================

B1 hung each macro's own clock buffer on a net that feeds leaf buffers. Those nets also feed
the clock gates, so the macros took the gates' early arrival (205 to 215 ps against 380 to
420 at the registers) and hold repair filled the gap with 9,068 buffers. B2 picks, for each
macro, the ungated tree net whose predicted arrival at the macro (net, buffer, 0.6 ps/um of
wire) is nearest the registers' mean, and corrects the pick twice by the measured error::

  cts: register mean arrival 409.5 ps, 178 ungated tree nets to hang macros on
  cts: macro clock pins    40  min  403.8  p10  405.0  mean  416.9  p90  443.3  max  448.9

B2 also frees the kit's HB1xp67 to HB4xp67 hold buffers for hold repair alone, lets the scan
flops grow to x2 to x4 (B1's x1 map flops could not drive their read fanout within 320 ps),
and repairs the scan-enable tree with its case analysis lifted for that step (B1: 16 misses
up to 722 ps).

================================  ===========  ===========
Figure                            B1           B2
================================  ===========  ===========
Hold buffers at the tree          9,068        4,999
Cells after the tree              64,753       60,187
Setup WNS slow, tree end          +44.8        +25.6
Hold WNS fast, tree end           +1.0         +4.5
Setup WNS slow, global route      +10.1        +6.0
Hold WNS fast, global route       +1.2         +1.6
Overflow                          0            0
Slew misses, global route         88           15
================================  ===========  ===========

B2's tree still spread the registers from 354 to 472 ps, and ``scripts/clock_report.tcl`` put
its port registers outside sign-off's window (5% of the period, 62.5 ps, about the mean)::

  clock pins        count earliest     mean   latest     skew from mean
  port registers     1313    297.5    351.2    433.9    136.4     82.7

B2's detailed route was stopped at 30% of its first pass, once B3 had passed global routing.

B3: balanced leaves
===================

The tree builder balances the 222 clock gates' subtrees against the free branches only
coarsely: B2's leaf nets' mean arrivals lay from 70 ps before the registers' mean to 60 ps
after it. B3 puts one BUFx2 ahead of every leaf buffer that is more than 12 ps early against
the first round's mean plus 20 ps, in five rounds each timed afresh (727 buffers). A trial
that moved late leaves up the tree loaded the upper nets and left some leaves 122 ps late, so
late leaves are left alone::

  cts: leaf balance round 1: register mean 409.5 ps, leaves -80.9 to +28.8 ps from 429.5; 398 delayed
  cts: leaf balance round 5: register mean 432.0 ps, leaves -11.9 to +28.8 ps from 429.5; 0 delayed
  cts: gated registers   5358  min  405.1  p10  422.7  mean  435.2  p90  449.1  max  468.9
  cts: free registers     136  min  414.7  p10  418.3  mean  430.5  p90  438.9  max  446.7

The delay buffers lengthen each leaf's own part of the clock path, which on-chip variation
charges to hold: B3's tree needed 5,551 hold buffers (B2: 4,999).

Hold repair at the tree closed hold to +15.0 ps at the fast corner. The wide rule then put on
1,265 trunk nets (the leaf delay buffers' nets count as trunk) and the legalization after it
left a few endpoints at up to -40.9 ps (TNS -65.1 ps), which hold repair at global route closed
with 4 buffers.

================================  ===========
Figure                            B3
================================  ===========
Cells after the tree              61,466
Setup WNS slow, tree end          +42.4
Hold WNS fast, tree end           -40.9 (TNS -65.1)
Setup WNS slow, global route      +8.6
Hold WNS fast, global route       +1.3
Overflow                          0 (35.1% usage)
Slew misses, global route         19
================================  ===========

B3: the leaf delay buffers after legalization
=============================================

``scripts/clock_report.tcl`` on B3's global-route database (one corner a session, placement
parasitics) found the tree far wider than the tree step had measured::

  clock pins        count earliest     mean   latest     skew from mean
  registers          5494    335.9    391.8    542.6    206.7    150.8     (slow)
  port registers     1313    348.2    400.5    542.6    194.4    142.1     (slow)
  port registers     1313    205.1    232.9    300.2     95.1     67.3     (fast)

153 registers arrive after 470 ps at the slow corner. The latest is behind a chain of four
delay buffers at the decode input registers, each loaded with about 8 fF and taking 44 to
51 ps instead of about 20::

  clkbuf_2_0_0_decode_input.data_clk/Y (BUFx12f_ASAP7_75t_L)   31.6
  clkbuf_skew_15010841/Y (BUFx2_ASAP7_75t_L)      8.5 fF       44.9
  clkbuf_skew_46811159/Y (BUFx2_ASAP7_75t_L)      8.1 fF       50.7
  clkbuf_skew_66011351/Y (BUFx2_ASAP7_75t_L)      8.1 fF       50.1
  clkbuf_skew_71011401/Y (BUFx2_ASAP7_75t_L)      5.0 fF       43.9
  clkbuf_leaf_6_decode_input.data_clk/Y (BUFx12_ASAP7_75t_L)   39.2

The balancing rounds had timed the buffers where they were inserted, on top of the leaf
buffer, before legalization spread them apart. The tree step now legalizes at the start of
each round and takes a delay buffer back from a leaf that has overshot by more than 20 ps
(six rounds, B4), and fixes the tree in place afterwards (B5). B3's tree is therefore not the one to route: B3 would fail sign-off's clock
check at its port registers as well.

B4: legalized balancing
=======================

B4 (own folder, 6 threads) rebuilt the tree from B3's placement with the legalizing rounds::

  cts: leaf balance round 6: register mean 432.5 ps, leaves -12.0 to +27.5 ps from 430.7; 0 delayed, 0 taken back
  cts: gated registers   5358  min  404.6  p10  422.9  mean  433.0  p90  444.5  max  459.6
  cts: free registers     136  min  423.5  p10  429.1  mean  441.4  p90  452.3  max  460.3

================================  ===========  ===========
Figure                            B3           B4
================================  ===========  ===========
Hold buffers at the tree          5,551        5,721
Cells after the tree              61,466       61,618
Setup WNS slow, tree end          +42.4        +5.3
Setup WNS / TNS slow, global rt.  +8.6 / 0     -3.6 / -5.1
Hold WNS / TNS fast, global rt.   +1.3 / 0     -5.4 / -13.1
Overflow                          0            0 (36.0%)
Slew misses, global route         19           10
Latest register, slow (report)    542.6        496.8
Port registers from mean, slow    142.1        102.1
Port registers from mean, fast    67.3         48.1
================================  ===========  ===========

The clock report on B4's global-route database still finds port registers up to 102 ps after
the mean at the slow corner (348.4 to 496.8 ps about 394.7), against 459.6 ps at most when the
tree step timed them. The 5,721 hold buffers and the legalization after them come after the
balancing and move the delay buffers again. The next tree fixes the clock cells in place
once they are balanced, and balances again after hold repair. B4's small setup and hold
misses at global route are for the ECO stage.

B5: the tree fixed in place
===========================

B5 (own folder, 8 threads) makes every cell that drives a clock net FIRM once the tree is
balanced, legalized and the macros are hung (2,076 cells), so that hold repair and the
legalizations after it place their cells around the tree. Up to hold repair it repeats B4
exactly (the same figures with 8 threads as with 6).

================================  ===========  ===========
Figure                            B4           B5
================================  ===========  ===========
Setup WNS slow, tree end          +5.3         +8.7
Hold WNS fast, tree end           -13.0        +1.0
Setup WNS / TNS slow, global rt.  -3.6 / -5.1  +8.2 / 0
Hold WNS / TNS fast, global rt.   -5.4 / -13.1 +0.2 / 0
Overflow                          0            0 (35.6%)
Slew misses, global route         10           5
================================  ===========  ===========

``scripts/clock_report.tcl`` on B5's global-route database::

  clock pins        count earliest     mean   latest     skew from mean
  registers          5494    335.4    386.5    448.3    112.9     61.8     (slow)
  port registers     1313    340.2    380.5    442.0    101.8     61.5     (slow)
  registers          5494    200.7    227.5    272.4     71.7     44.9     (fast)
  port registers     1313    201.5    223.3    262.7     61.2     39.4     (fast)

Against the registers' mean, the port registers lie from 46.3 ps before it to 55.5 ps after it
at the slow corner, and from 26.0 ps before to 35.2 ps after at the fast corner. That is inside
sign-off's 62.5 ps with placement parasitics, but with under 7 ps to spare at the slow corner.
Sign-off measures this on extracted wires, which no run has reached yet. B5 is the global route
that the next detailed route starts from.

B3: detailed routing
====================

The detailed router (stock settings, 8 threads) took 101 minutes for its first pass over
B3's global route, and left 71,734 markers, most on M2::

  [INFO DRT-0199]   Number of violations = 71734.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   4083      0   1393      0    820      0    189      0     35      0      4
  Metal Spacing      269   1964      0   2878      0   2151      0   1279      0   1027      0     29
  Short                0   6159    322   4455     43   1364     92    600      8    168     23     40
  eolKeepOut           0  18305      0   4490      0   4368      0   1074      0    217      0     53

Global routing had used 41% of M2 and 47% of M3 against 21 to 24% of M6 and M7, with a flat
derate of a fifth on every layer. The guides crowd M2, where every cell pin is reached. The
second pass was at 30% with 61,650 markers after 30 minutes when the work stopped, so B3 has
no routed database.

A trial global route (G1, own folder, 6 threads, not kept) on B3's tree derated M2 by half and
M3 by 35%:

================================  ===========  ===========
Figure                            B3 GR        G1
================================  ===========  ===========
M2 demand (of capacity)           279,277      196,038
M3 demand                         394,048      351,591
M4 to M7 usage                    21 to 35%    27 to 43%
Overflow                          0            0
Wirelength (um)                   955,512      992,306
Setup WNS slow before repair      -38.7        -163.9
Setup TNS slow before repair      -385         -36,572
================================  ===========  ===========

Setup repair on G1 had not converged after 30 minutes (WNS between -261 and -325 ps on the map
entries), so G1 was stopped and ``flow/scripts/route.tcl`` keeps the flat derate. Halving M2
moves too much wire into detours. A milder derate of M2, and the placement of the hold buffers,
are what the next global route has to weigh. Both are judged at global route before the
detailed router is started again.
