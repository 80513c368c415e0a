==========================
Seacoast-REN design review
==========================

The plan of Seacoast-REN was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Rows 1 to 11 are the faults found then. Rows 12 and 13 were found when the plan
was reviewed again after it changed. Every fix below is part of
the Seacoast-REN register rename specification and the Seacoast-REN interface. The covering column names
bench runs by their ``test=`` arguments and flow runs by what they check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1
     - The tag stall counted tags that were in the ring but not yet in the
       window. With three integer tags in the window and a staging word written
       at edge k, the count showed eleven or more, a group with ten integer
       destinations left R0, and its later lanes took stale window slots holding
       tags already given out. After a flush with the restored head at word
       offset 7, one refill gave only nine tags.
     - serious
     - R0 advances on the registered window count of each class. A ring word
       counts only once it is in the window and is never read at the edge that
       writes it. The window holds 32 tags.
     - test=starve, test=flush, and the tag uniqueness check of every run
   * - 2
     - The ECO, scoped to the pop counts and the map write enables, gave one tag
       to two lanes. Lane 0 writes integer register 0 and lane 1 reads it and
       writes register 5. Both take window slot 0, lane 1's source matches lane
       0's destination, retire frees tag 0 while register 0 still maps to it,
       and a flush at lane 1 restores the head one tag too far.
     - serious
     - The ECO clears destination valid for integer register 0 at R0's input, so
       every consumer sees no destination and the dispatched bit 6 is low.
     - test=zero_dest of the ``rename_eco`` bench (writers of integer register
       0 in both halves and across groups, read as sources and old tags by
       younger lanes and later groups, then retired and flushed at every lane,
       while FP register 0 still takes a tag), and the tag uniqueness check of
       every run; the same test on the ECO'd synthesized and final netlists in
       sign-off's gate-level runs of ``rename_eco`` (run E2)
   * - 3
     - A wrong-path group was dispatched the edge after a flush. Group 13 is in
       DO when the flush of group 10 is sampled at F0. ``dispatch_valid`` came
       straight from a flop, so group 13 left at F1, spent a credit, wrote log
       slot 13 and shifted the group numbering by one.
     - serious
     - ``dispatch_valid``, the credit spend and the log write are qualified by
       NOT the flush register.
     - test=flush
   * - 4
     - ``core_rst`` rises in mid-traffic and is sampled at edge R.
       ``decode_ready`` and ``reg_ack`` were loaded before R and stay high, so a
       group and a register access are taken while the logic resets and are
       lost without notice.
     - serious
     - No transfer happens once the block is in reset. The outputs are gated by
       the registered reset of row 13, and the one transfer at R is specified
       as taken and discarded.
     - test=reset (``decode_valid`` and ``reg_req`` high as reset rises, and an
       access in the first cycle after reset ends)
   * - 5
     - The synchronous reset did not reach flops behind closed clock gates.
       Reset in mid-traffic while integer register 5 maps to tag 140 leaves the
       entry's gate closed, so register 5 keeps 140 while the fill puts 140 back
       on the free list, and a later group gives it to a second register. At
       power-on such entries stay unknown.
     - serious
     - The reset is ORed into the enable of every clock gate whose bank has a
       reset value.
     - test=reset (reads the whole map over the register port after reset), and
       the four-state reset simulation (``scripts/fourstate.sh``)
   * - 6
     - The in-flight limit did not say which groups it counts. Counting valid
       log slots lets group g+31 leave R0 while g+29 and g+30 are in DO and S1.
       Its log write lands in slot g-1, and a flush of g replays the wrong word.
     - minor
     - A group is in flight from the edge it leaves R0 until retire reads its
       log word, and R0 advances only while fewer than 31 are in flight.
     - test=inflight
   * - 7
     - The queue macros did not fit the north band in lane order. A
       fakeregfile_32x46 is 6.08 by 16.8 um with every pin on one long edge. Ten
       of them with 5 um of rows on each pin edge need 110.8 um in a 108 um arm,
       and turned by R90 they need 168 um and put the M4 supply pins parallel to
       the M5 straps.
     - serious
     - Five mirrored pairs (MY and R0) each face an 8 um pin channel, 100.8 um in
       all. Macros use only R0, MX, MY and R180.
     - CI floorplan check (``scripts/check_floorplan.tcl``: orientations,
       keep-outs, pin sides), and the placement run (no macro overlap)
   * - 8
     - A group in DO was offered with no credit left. With one credit, group X
       is taken at edge N+1 and the count goes to zero, Y loads into DO and
       ``dispatch_valid`` stays high, so Y is taken again at every edge until a
       credit returns.
     - minor
     - ``dispatch_valid`` includes a nonzero credit count.
     - test=credit (one credit and a slow return, each group counted once)
   * - 9
     - The throughput figure was off by one. 100 groups on 100 consecutive edges
       span 99 cycles and printed 10.1, and with one bubble they printed 10.0,
       so a design that loses a cycle passed.
     - minor
     - The figure divides the uops by the number of edges from the first
       dispatch to the last, both counted.
     - test=workload, which also computes the figure for a list of 100 groups
       with one forced bubble and fails unless it gives 9.9
   * - 10
     - The worst stage-1 path was the tag round trip between the arms. From R0 of
       lane 0 to tag selection in the lower arm is about 197 um, and back to the
       map about 120 um, about 925 ps at SS before OCV, skew and uncertainty.
     - minor
     - The windows and the tag selection are placed at the junction of the arms,
       and the path is budgeted at about 200 ps of slack (estimate).
     - Placement run P3 (placed timing at SS, tag path reported with 375 ps of
       slack)
   * - 11
     - The pin total was miscounted. The port table adds up to 1,387, not 1,388.
     - minor
     - Figure corrected.
     - CI floorplan check (pin sides)
   * - 12
     - A second, older flush during a recovery had no defined outcome. With a
       flush of group 10 at F0 and one of group 8 at the next edge, the first
       sequence reads log word 10 at the edge where the second needs the log
       read port for word 7, and at the edge after that both write the map,
       one from checkpoint 10 and one from checkpoint 8.
     - serious
     - A flush in any cycle cancels the recovery in progress and restarts from
       its own F1.
     - test=flush, test=random,seed=1, test=random,seed=2
   * - 13
     - Gating ``reg_ack`` and ``decode_ready`` with the ``core_rst`` pin made
       combinational paths from ``core_rst`` to outputs. ``core_rst`` arrives
       625 ps into the cycle and ``reg_ack`` needs 625 ps of output delay, so
       625 + 625 + 40 = 1,290 ps against 1,250 ps before any gate. In shift mode
       it is 5 + 5 + 0.04 = 10.04 ns against 10 ns.
     - serious
     - ``core_rst`` is registered once. The registered copy is the internal
       reset and gates ``decode_ready``, ``reg_ack`` and ``dispatch_valid``, so
       the block enters reset one edge after ``core_rst`` is sampled.
     - Placement runs P1 and P3 (the ``reg_ack`` path starts at the reset
       register, with 99.6 ps of slack in P3), and test=reset

Two budgets were close without failing, and they are watched through the layout
runs. The static IR drop in the map region is estimated at about 18 mV against
the limit of 18.9 mV (3% of 0.63 V) with bumps every 50 um, which leaves 0.9 mV,
so strap pitch and via cuts are set from the IR analysis. Hold repair is needed
at about 1,700 macro inputs (1,710 data, address and enable pins), about 55 ps
each (estimate). The buffers for the queue macros must fit in their 8 um pin
channels in the west arm, where congestion is expected to build.
