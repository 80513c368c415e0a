======================
Seacoast-REN interface
======================

Seacoast-REN has one clock, ``core_clk``, and samples every pin on its rising
edge. Every input except the clock passes through one register at the port
before any logic, so a value driven in the cycle before edge *e* is seen by the
logic in the cycle after *e*. In this document "sampled at *e*" means that
register stage. Lane *i* of a packed bus of lane width W occupies bits
[W*i+W-1 : W*i]. The design behind these ports is described in
the Seacoast-REN register rename specification.

Ports
=====

The budget is the part of the 1,250 ps cycle used outside the block. An input
arrives that long after the clock edge, and an output must be valid that long
before the next edge. With 40 ps of setup uncertainty, an input has
1,250 - budget - 40 ps to reach its port register and an output has the same
from the clock edge to the pin. That figure is the Inside column.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 33 10 10

   * - Port
     - Dir
     - Width
     - Edge of the outline
     - Budget (ps)
     - Inside (ps)
   * - ``core_clk``
     - in
     - 1
     - west
     - clock
     -
   * - ``core_rst``
     - in
     - 1
     - west, north end
     - 625
     - 585
   * - ``decode_valid``
     - in
     - 1
     - north edge of the west arm
     - 500
     - 710
   * - ``decode_lane_valid``
     - in
     - 10
     - north edge of the west arm, lane order, lane 0 westmost
     - 500
     - 710
   * - ``decode_uop``
     - in
     - 460
     - north edge of the west arm, lane order, lane 0 westmost
     - 500
     - 710
   * - ``decode_ready``
     - out
     - 1
     - north edge of the west arm, west end
     - 500
     - 710
   * - ``dispatch_valid``
     - out
     - 1
     - south
     - 560
     - 650
   * - ``dispatch_lane_valid``
     - out
     - 10
     - south, lane order from west to east
     - 560
     - 650
   * - ``dispatch_uop``
     - out
     - 780
     - south, lane order from west to east
     - 560
     - 650
   * - ``dispatch_credit``
     - in
     - 1
     - south
     - 560
     - 650
   * - ``retire_count``
     - in
     - 2
     - east edge of the lower arm
     - 680
     - 530
   * - ``flush_valid``
     - in
     - 1
     - notch inner edges
     - 440
     - 770
   * - ``flush_checkpoint``
     - in
     - 6
     - notch inner edges
     - 440
     - 770
   * - ``flush_lane``
     - in
     - 4
     - notch inner edges
     - 440
     - 770
   * - ``reg_req``
     - in
     - 1
     - west
     - 625
     - 585
   * - ``reg_we``
     - in
     - 1
     - west
     - 625
     - 585
   * - ``reg_addr``
     - in
     - 8
     - west
     - 625
     - 585
   * - ``reg_wdata``
     - in
     - 32
     - west
     - 625
     - 585
   * - ``reg_ack``
     - out
     - 1
     - west
     - 625
     - 585
   * - ``reg_rdata``
     - out
     - 32
     - west
     - 625
     - 585
   * - ``scan_en``
     - in
     - 1
     - west
     - 625
     - 585
   * - ``scan_in``
     - in
     - 16
     - west
     - 625
     - 585
   * - ``scan_out``
     - out
     - 16
     - west
     - 625
     - 585

The block has 1,387 signal pins. In ``shift`` mode the clock period is 10 ns
and every input and output has a budget of 5,000 ps, which leaves 4,960 ps
inside. This includes ``scan_en``, which is timed in ``shift`` at every scan
flop and clock gate. In ``func`` mode ``scan_en`` is held low. Outputs are specified with a
load of 10 fF, and inputs are driven by a BUFx2_ASAP7_75t_L.

``decode_ready`` is a flop ANDed with NOT ``reset_decode_q``.
``dispatch_valid`` is an AND of four flops, and ``reg_ack`` is a flop ANDed with
NOT ``reset_register_q``. Both copies equal ``reset_q`` (see the Seacoast-REN
register rename specification, section Reset). No output has a combinational
path from an input.

Bit layouts
===========

Uop (46 bits, one lane of ``decode_uop``):

=======  ===================================================
Bits     Field
=======  ===================================================
[4:0]    destination index
[5]      destination class (0 integer, 1 FP)
[6]      destination valid
[11:7]   source 1 index
[12]     source 1 class
[13]     source 1 valid
[18:14]  source 2 index
[19]     source 2 class
[20]     source 2 valid
[21]     branch
[45:22]  payload, passed through untouched
=======  ===================================================

Dispatch lane (78 bits, one lane of ``dispatch_uop``):

=======  ==========================================================
Bits     Field
=======  ==========================================================
[45:0]   the uop as received
[53:46]  new destination tag (zero for a lane without a destination)
[61:54]  source 1 tag
[69:62]  source 2 tag
[77:70]  old destination tag
=======  ==========================================================

A lane has a destination when its lane valid bit and destination valid bit are
both set. Source and old tags are looked up whatever the valid bits of the
specifiers say, so compare them only where the valid bit is set. The 78 bits of
a lane whose lane valid bit is low are unspecified. The renaming rules are in
the Seacoast-REN register rename specification, section Groups and program order. In the ECO'd
design (``rename_eco``), a valid lane whose uop has bits [6:0] = 1000000
(destination valid, integer register 0) is dispatched as a lane without a
destination. Bit 6 is low, the other bits of [45:0] are as received, and the new
and old destination tags are zero. A source that names integer register 0 gets
integer tag 0. The rules are in the Seacoast-REN register rename specification,
section Tag numbering, reset values and the ECO.

Handshakes
==========

R is the first edge that samples ``core_rst`` high, and X is the first edge
after it that samples ``core_rst`` low.

Decode
------

A group is handed over at an edge where ``decode_valid`` and ``decode_ready``
were both high in the cycle before it. That edge is E0 of the group. The block
looks at ``decode_valid``, ``decode_lane_valid`` and ``decode_uop`` only at such
edges, so you may change or withdraw a group while ``decode_ready`` is low. A
group whose lane valid bits are all zero is taken and dropped. It is dropped at
the decode input register and never enters the queue.

``decode_ready`` is a registered output. It never lets the queue overflow, and it
is high in the cycle after an edge after which the decode input register and the
queue together hold 28 groups or fewer, unless the block is in reset or filling
its rings. It may also be high with more groups held when the queue still has
room. With the queue empty and no stall, decode can hand over one group per
cycle and dispatch takes each group six edges after its E0.

Dispatch and credits
--------------------

Dispatch has no ready signal. In the cycle after edge *e*, ``dispatch_valid`` is
high when DO holds a group, the credit count after *e* is nonzero, no flush was
sampled at *e* and the block is not in reset. Dispatch takes the group at edge
*e*\ +1, together with ``dispatch_lane_valid`` and ``dispatch_uop``. At that edge
the credit count falls by one and the rename log is written. Every edge with
``dispatch_valid`` high is a transfer of a new group, and a dispatched group has
at least one valid lane.

The count is 8 after reset. A cycle with ``dispatch_credit`` high is one credit.
It is sampled at the edge that ends the cycle and added to the count at the next
edge, so a credit driven in the cycle before edge *c* can raise
``dispatch_valid`` in the cycle after *c*\ +1. A take and an add at one edge
leave the count unchanged. The count saturates at 8, and you must never return
more credits than groups taken.

With 8 credits, dispatch sustains one group per cycle when the credit for a
group taken at edge *t* is sampled at edge *t*\ +6 at the latest.

Groups are numbered 0, 1, 2 and so on from reset, modulo 64, in the order
dispatch takes them. After a flush of group g the next group taken is g+1. The
number is not on the port. The dispatch side keeps the same count and uses it
as ``flush_checkpoint``.

Retire
------

``retire_count`` is the number of groups, 0 to 3, that the reorder buffer
retires in the cycle. A count sampled at edge *e* is added to the pending count
at *e*\ +1. From *e*\ +2 on, one pending group per edge, oldest first, reads its
log word and leaves flight, except at F1, F2 and F3 of a flush recovery, when
recovery holds the log read port. At the next edge the old tags of its surviving lanes with a
destination enter the staging register of their class. You may retire only
groups that dispatch has taken and no flush has discarded, in order, and never
more than are dispatched and not yet retired.

Flush
-----

A flush is one cycle of ``flush_valid`` high with ``flush_checkpoint`` = g and
``flush_lane`` = l in the same cycle. The edge that samples it is F0. A flush is
legal when all of the following hold:

* group g holds a valid lane with the branch bit set, so that its checkpoint
  exists
* dispatch took g at an edge before F0
* g has not been retired or discarded by an earlier flush
* lane l is a valid lane of g, and not above g's surviving lanes if g was
  flushed before

Lanes after l of g and every younger group are discarded, including groups that
decode handed over at F0 or earlier. ``dispatch_valid`` is low in the cycle
after F0, so nothing is taken at F1. Decode may hand over the first
correct-path group from F1 on. With that group waiting at decode, dispatch takes
it at F8 at the latest, and at F7 when decode handed it over at F1 and the tags
read at F3 already cover its destinations. Both bounds hold while the credit
count is nonzero, fewer than 31 groups are in flight and each ring holds at
least ten tags beyond the restored head. Otherwise the group waits as in normal
operation. It is numbered g+1. The full
sequence is in the Seacoast-REN register rename specification, section Flush recovery.

Register port
-------------

You drive ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and hold
all four until you see ``reg_ack``. The block samples the request at edge A and
makes the access at A+1.

======================  =========================================================
Edge or cycle           Action
======================  =========================================================
before A                you raise ``reg_req`` with the address, ``reg_we`` and
                        the write data
A                       the request is sampled
A+1                     the access is made, ``reg_ack`` and ``reg_rdata`` are
                        loaded, and a write clears the addressed counter
cycle after A+1         ``reg_ack`` is high for exactly this cycle, with
                        ``reg_rdata`` valid for a read
A+2 and A+3             no access is made, whatever the sampled request shows,
                        so one request is served once
cycle after A+2         you may present a new request, which is sampled at A+3
                        and served at A+4
======================  =========================================================

A read returns the register's value after edge A, so updates at A are included
and updates at A+1 are not. ``reg_rdata`` is valid only while ``reg_ack`` is high
after a read. Its value after a write, and while ``reg_ack`` is low, is
unspecified. Back-to-back requests are served every three cycles. No request is
sampled during reset or the ring fill. A request held through them is sampled
at X+16 at the earliest.

Reset at the ports
==================

The block enters reset one edge after ``core_rst`` is sampled high. Holding
``core_rst`` high for one cycle is enough. The ring fill then runs from X+1 to
X+14.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``core_clk``
     - Must run through reset and the ring fill, because reset is synchronous.
   * - ``core_rst``
     - Sampled at every edge. The logic is reset at R+1 and at every edge up to
       and including X.
   * - ``decode_valid``, ``decode_lane_valid``, ``decode_uop``
     - A group handed over at R is taken and discarded. None is taken from R+1
       to X+15. The first group can be taken at X+16.
   * - ``decode_ready``
     - Low in every cycle from the one after R to the one ending at X+15. First
       high in the cycle after X+15.
   * - ``dispatch_valid``
     - A group taken at R is lost with the rest of the work. Low from the cycle
       after R until a new group reaches DO, which is the cycle after X+21 at
       the earliest.
   * - ``dispatch_lane_valid``, ``dispatch_uop``
     - Unspecified while ``dispatch_valid`` is low, and may be unknown after
       power-on.
   * - ``dispatch_credit``
     - Ignored in every cycle with ``core_rst`` high. The count is 8 from R+1 on.
   * - ``retire_count``
     - Ignored in every cycle with ``core_rst`` high. The pending count is zero
       from R+1 on.
   * - ``flush_valid``, ``flush_checkpoint``, ``flush_lane``
     - Ignored in every cycle with ``core_rst`` high. A recovery in progress is
       abandoned at R+1.
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - An access made at R or R+1 gets no ``reg_ack``, and a clear it made is
       overwritten by the reset. No request is sampled from R+1 to X+15.
   * - ``reg_ack``
     - Low from the cycle after R. The earliest acknowledge after reset is in the
       cycle after X+17.
   * - ``reg_rdata``
     - Unspecified while ``reg_ack`` is low.
   * - ``scan_en``
     - Must be low during a functional reset.
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` is not used in functional mode. ``scan_out`` is low in the RTL
       and carries chain data once scan is inserted.

Registers
=========

Addresses are word addresses on ``reg_addr``. Fields narrower than 32 bits are
read zero-extended. Access RO is read only, and writes to it are acknowledged
and ignored. Access RO/WC is read only, and any write clears the register
whatever ``reg_wdata`` holds. Unlisted addresses are acknowledged, read zero and
ignore writes. The reset column gives the value at the first access after reset,
which is sampled at X+16 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Address
     - Register
     - Access
     - Value after reset
   * - 0x00 to 0x07
     - Integer map. Word w holds registers 4w to 4w+3, register 4w+k in bits
       [8k+7:8k].
     - RO
     - tag r for register r, so word w reads 0x03020100 + w x 0x04040404
       (0x03020100 to 0x1F1E1D1C)
   * - 0x08 to 0x0F
     - FP map, same layout
     - RO
     - as the integer map
   * - 0x10
     - Integer free-list head (slot, 10 bits)
     - RO
     - 0x000
   * - 0x11
     - Integer free-list tail (slot, 10 bits)
     - RO
     - 0x0E0
   * - 0x12
     - Integer tags in the ring between head and tail, (tail - head) mod 1024
     - RO
     - 0x0E0
   * - 0x13
     - Integer window count (0 to 32)
     - RO
     - 0x20, reached by X+4
   * - 0x14
     - Integer tags waiting in staging (0 to 17)
     - RO
     - 0
   * - 0x18 to 0x1C
     - The same five registers for the FP free list
     - RO
     - as 0x10 to 0x14
   * - 0x20
     - Queue occupancy, groups from their queue write to the edge R0 takes them
       (0 to 32)
     - RO
     - 0
   * - 0x21
     - Groups in flight (0 to 31)
     - RO
     - 0
   * - 0x22
     - Pending retire count
     - RO
     - 0
   * - 0x23
     - Dispatch credits (0 to 8)
     - RO
     - 8
   * - 0x28
     - Counter of groups taken by dispatch (32 bits, wraps)
     - RO/WC
     - 0
   * - 0x29
     - Counter of cycles in which R0 holds for integer tags
     - RO/WC
     - 0
   * - 0x2A
     - Counter of cycles in which R0 holds for FP tags
     - RO/WC
     - 0
   * - 0x2B
     - Counter of cycles in which R0 holds because 31 groups are in flight
     - RO/WC
     - 0
   * - 0x2C
     - Counter of cycles in which R0 holds a group while S1 and DO hold groups
       and the credit count is zero
     - RO/WC
     - 0
   * - 0x2D
     - Counter of cycles with ``decode_valid`` high and ``decode_ready`` low
     - RO/WC
     - counts the ring fill if decode presents a group during it
   * - 0x2E
     - Counter of cycles in which recovery holds R0, which are the cycles after
       F1, F2 and F3 of each flush, also of one that a later flush cancels. A
       cycle counts once.
     - RO/WC
     - 0

Every counter is 32 bits and wraps. A counter counts in every cycle in which its
condition holds, so one cycle may count in several counters. A counter is
updated one edge after the cycle in which its condition holds, so a read sampled
at A does not yet include the cycle that ends at A. Counters are held at zero
while ``reset_q`` is high and count the cycles from the one after X on. The R0 stall
counters (0x29 to 0x2C) count only cycles in which R0 holds a group that does
not leave stage 1 for that reason.

Requests that meet
==================

Each entry below is a place where two requests can meet on one address or
resource, with the outcome.

Register read against a rename write of one map entry
-----------------------------------------------------

The read returns the entry's value after edge A. A rename write, restore or
replay at A is included, and one at A+1 is not.

Counter clear against increment
-------------------------------

The clear wins. The counter reads zero after A+1, the increment of that cycle
is lost, and counting resumes in the next cycle.

Flush with retire in one cycle
------------------------------

The retire count is added as usual. Its groups are older than g, so they are
not affected by the flush.

Flush during recovery
---------------------

The new flush cancels every remaining step of the recovery in progress and
starts again from its own F1. A flush sampled at F1 to F7 of an earlier one is
legal only for a group older than g, or for g itself with a lane no higher than
l, because no younger group has been dispatched yet. Correct-path groups that
decode handed over after the first flush and up to the new F0 are discarded.

Two flushes on consecutive edges
--------------------------------

The second flush is sampled at F1 of the first, so the first's F1 step is made
and the second's F1 follows at the next edge. The result is that of the second
flush alone, and its latency counts from its own F0. The first correct-path
group is taken by dispatch at the second F0 plus 8 at the latest.

Credit return during reset
--------------------------

Ignored in every cycle in which ``core_rst`` is high. The count is 8 after
reset. You must not return credits after reset for groups taken before it.

Retire during reset
-------------------

Ignored in every cycle in which ``core_rst`` is high. The pending count is zero
after reset. You must not retire after reset any group taken before it.

Decode in the first cycle after reset and after the ring fill
--------------------------------------------------------------

``decode_ready`` is low in the cycle after X and through the fill, so a group
presented then waits. It is taken at X+16 at the earliest, the first edge after a
cycle with ``decode_ready`` high. The first group is numbered 0 and renames
against the reset map, and its first destination of each class gets tag 32.

Register request held across reset
----------------------------------

A request without its ``reg_ack`` when reset arrives is served exactly once
after the fill. It is sampled at X+16 at the earliest and acknowledged in the
cycle after X+17. An access made at R or R+1 is not acknowledged.

Dispatch at the flush edge
--------------------------

A group taken by dispatch at F0 is younger than g, because g was taken before
F0. It is discarded by the flush, and its credit was spent. The dispatch side
drops it and returns its credit as for any group it frees. No group is taken at
F1, and the next group taken is numbered g+1.

Flush of the group in DO
------------------------

The group in DO at F0 has not been taken by dispatch, so naming it in a flush is
illegal. Whatever DO holds at F0 is younger than g, is not offered in the cycle
after F0 and is discarded at F1.

Checkpoint write against checkpoint read
----------------------------------------

They never meet at one edge. The checkpoint is read only at F1, and no group
leaves R0 at F1 because the flush register is high. A checkpoint written at F0
belongs to a younger group and to another address.

Log write against log read of one word
--------------------------------------

They never address one word at one edge. Retire and recovery read words of
groups that were dispatched at earlier edges. With at most 31 groups in flight,
the group being written and any group being read are less than 32 numbers
apart, and the word of g-1 stays intact until g retires. No group is dispatched
at F1 or F2, when recovery reads. Were they to meet, the macro would return the
old word.

Ring write and read of one word
-------------------------------

A ring word is never read at the edge that writes it. The refill read waits for
a later edge, and the tags count in the window only once they have landed, two
edges after the write at the earliest.

Reset during recovery
---------------------

Reset wins. The recovery is abandoned at R+1, and the map, free lists and
counts take their reset values.
