=========================================
First back-end pass (B1, unfinished)
=========================================

The placed design of P3's flow was taken on in its own build folder: scan chains stitched by
placement after global placement, detailed placement, a clock tree with the SRAM clock pins
moved off the macro tree, timing repair at both corners, and global routing. Detailed routing
was still in its first pass when the work stopped, so there is no routed database, GDS or
sign-off run yet. Both corners were loaded in one session (slow: SS Liberty; fast: FF).

Scan chains
===========

16 chains of 343 or 344 flops over all 5,494 scan flops, in horizontal bands of equal flop
count, each running east along its lower half and back west, since every scan port is on the
west edge. ``scripts/check_floorplan.tcl`` traced them on the stitched placement::

  PASS scan_chains            16 chains of 343 to 344 flops from scan_in to scan_out

The scan shift simulation (``scripts/scan_shift.sh``, Icarus with the kit's cell models) passed
16 of 16 chains on the netlist written after stitching, and failed one chain when its expected
length was set wrong. It has not run on a final netlist.

Clock tree and hold
===================

The tree builder gave the 222 clock gates and the ungated registers trees of their own and did
not balance them, so register clock latency runs from about 185 ps at the gates to 400 to
420 ps at some registers, while the 21 macros sit at 205 to 215 ps::

  Clock core_clk
   403.89 source latency fp_freelist.window_count[2]$_SDFF_PP0_/CLK ^
  -177.25 target latency core.stage1.s1_lane[5].gate.icg/CLK ^
  --------------
   266.64 setup skew

Hold repair covered the skew with 9,068 buffers, which took the cell count from 54,553 to
64,753. This is the main open problem of the back end: the gated and free branches must be
balanced in the tree, not by hold buffers.

============================  ==============  ===========  ===================
Figure (ps)                   CTS, no repair  CTS, end     Global route, end
============================  ==============  ===========  ===================
Setup WNS slow / TNS          +37.6 / 0       +44.8 / 0    +10.1 / 0
Setup WNS fast                +301            +297         +276
Hold WNS slow                 -64.1           +8.9         0.0
Hold WNS fast                 -58.3           +1.0         +1.2
Cells (with tree and repair)  54,553          64,753       about 64,780
SLVT share                    15.6%           13.2%        not read
Overflow                      not run         not run      0 (35.9% usage)
============================  ==============  ===========  ===================

Also open
=========

- 88 max-slew misses at global route. 16 are on the scan-enable tree built by placement (up
  to 722 ps against 320 ps), which ``repair_design`` skips because ``scan_en`` is held by case
  analysis. 72 are near 390 ps on map flop outputs.
- The scan-enable buffers and their output nets share names, so the netlist needs the
  instance suffix that ``finish.tcl`` adds before it compiles.
- ``finish.tcl``, the GDS merge and ``scripts/clock_report.tcl`` have not run on a routed
  database. ``check_antennas`` after global route found nothing.
