==========================
Trial placement (P1 to P3)
==========================

The full-size RTL was synthesized with ORFS (flat, slang front end, no ABC pass inside
synth, empty adder map, LVT then RVT then SLVT) and taken through the team's floorplan,
power grid, scan-flop swap and placement stages on an L-shaped die of 186.57 um square
with a 74.63 by 74.52 um notch.

P1: the scan-enable net under case analysis
===========================================

The first placed run met timing with 65.8 ps to spare. The worst path ran from the reset
register through its buffer tree to ``reg_ack``::

  reset_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     58.2
  _62330_/Y (INVx2_ASAP7_75t_SL)             244.9
  output10238/Y (BUFx2_ASAP7_75t_L)          517.4
  reg_ack (out)                              519.2   slack 65.8 (MET)

P2: the scan-enable net timed in the functional mode
====================================================

Following the advice to leave ``scan_en`` free in the flow so that shift paths get hold
repair, the second run dropped its case analysis. ``repair_design`` then built a chain of
30 buffers to the 5,494 scan-enable pins, and every one failed at 1.25 ns::

  scan_en (in)                               627.5
  load_slew1109/Y (BUFx16f_ASAP7_75t_R)      739.4
  ... 28 more buffers ...
  core.stage2.do_lane[9].dispatched[13]$_DFF_P_/SE   1978.5   slack -819.0 (VIOLATED)
  tns max -1426571.38

The scan enable only needs its 5 ns budget in the shift mode, so the flow keeps
``scan_en`` at 0 by case analysis and ``place.tcl`` builds its tree by location (one
buffer at the port, 16 BUFx12f and 256 BUFx4, at most 24 loads each). The shift mode is
timed at sign-off.

P3: the trial netlist
=====================

With the scan-enable tree built by placement, P3 met timing with 85.1 ps to spare and no
negative slack. A global route for the congestion report overflowed nowhere (M3 is the
busiest layer at 44.4%). Utilization over the L-shaped core is 46.8%.

The worst 199 of the 200 worst endpoints are map entries written by the replay of
flush recovery from log macro 4, which sits at the east end of the lower arm::

  history.log.gen_bank[4].macro.macro/rdata_out[29]   239.8
  place5883/Y (BUFx2_ASAP7_75t_L)                      518.7
  _66940_/Y (AO32x1_ASAP7_75t_R)                       642.7   slew 203
  _70670_/Y (AOI21x1_ASAP7_75t_SL)                     777.7   slew 192
  core.map.entry[22].value[7]$_SDFF_PP0_/D            1101.5   slack 85.1 (MET)

The first-half tag path of review finding 10, from R0 of lane 0 into the map, has
375.1 ps to spare::

  core.stage1.r0_lane[0].uop[5]$_DFF_P_/QN             119.5
  _66940_/Y (AO32x1_ASAP7_75t_R)                       352.7
  core.map.entry[22].value[7]$_SDFF_PP0_/D             811.5   slack 375.1 (MET)

=========================  ========  ========
Figure                     P2        P3
=========================  ========  ========
Setup WNS (ps)             -819.0    +85.1
Setup TNS (ps)             -1.43e6   0
Tag path slack (ps)        not read  +375.1
Utilization over the L     not kept  46.8%
=========================  ========  ========

Not run: clock tree, hold, routing, extraction. The slack is with ideal clocks, and the
two overloaded gates on the replay path (slews of 192 and 203 ps) are left for repair
after the clock tree.
