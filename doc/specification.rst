==========================================
Seacoast-REN register rename specification
==========================================

Design
======

Seacoast-REN is the register rename stage of the server core. The chip has 64
cores, and each holds one. It takes groups of up to ten decoded uops from decode,
maps their architectural register specifiers to physical tags, and hands each
renamed group to dispatch. It sustains one group of ten uops per cycle while
free tags are available. It also keeps the checkpoints and the rename log that
the core needs to recover from a mispredicted branch and to free old tags at
retire.

The organisation is the canonical one of a rename stage, with a map table,
checkpointed shadow maps, a free list and an active list (FabScalar, section 3
and its Table 1, which describes it at four lanes). Seacoast-REN scales it to
ten lanes and splits the work over two stages so that it closes at 800 MHz.

The architectural state is 64 registers, 32 integer and 32 floating point. Each
class has its own physical register file of 256 entries, so a tag is 8 bits wide
and names an entry in the file of its class. The map table is in flops. The uop
queue, the free lists, the checkpoints and the rename log use 21 SRAM macros. The
block is flat, runs on the single clock ``core_clk`` at 800 MHz (1.25 ns) at the
SS corner (0.63 V, 100 C) and has an L-shaped outline whose northeast notch
holds the branch-resolution unit.

Decode sits to the north, dispatch to the south, the reorder buffer (which
reports retired groups) to the east, and the branch-resolution unit (which
reports flushes) in the notch. Ports, bit layouts, handshakes and registers are
specified in the Seacoast-REN interface. What the chip must provide is in
the Seacoast-REN integration notes.

Groups and program order
------------------------

A group has ten lanes. Lane 0 is the oldest uop. A lane takes part only when its
lane valid bit is set, and a group with no valid lane is accepted from decode
and dropped without a number. It is dropped at the decode input register and
never enters the queue. A lane has a destination when its lane valid and
destination valid bits are both set.

Renaming follows program order. A source of lane *i* gets the new tag of the
youngest older lane of the same group whose destination has the same class and
index. Without such a lane it gets the mapping left by older groups. The old tag
of lane *i* is the mapping just before lane *i*, so it includes the older lanes
of its group. Sources and old tags are looked up whatever the source valid bit
says. A valid lane without a destination gets a new tag field of zero. A lane
whose lane valid bit is low takes no tag and writes nothing.

Pipeline
========

Edges are counted from E0, the edge at which decode hands over a group. With the
queue empty and no stall a group moves as follows.

=====  ==================================================================
Edge   Action
=====  ==================================================================
E0     The decode input register takes the group
E1     The group is written to the uop queue, one macro per lane
E2     The queue slot is read (the first edge after its write)
E3     The rename input register R0 takes the read data and the prefix
       counts
E4     End of stage 1. S1 takes the group, the first half writes the
       map, and a branch group writes its checkpoint
E5     End of stage 2. DO takes the group and the second half writes the
       map
E6     Dispatch takes the group, and the rename log is written from DO
=====  ==================================================================

Decode-to-dispatch latency is therefore 6 cycles.

Stage 1
-------

In stage 1 every lane reads the map for source 1, source 2 and the old tag of its
destination, which makes 30 read ports. Each port is a 32-to-1 multiplexer within
the class followed by the class select. During stage 1 the map flops hold every
older group except the second half of the group in stage 2, whose writes enter
the map at the same edge as this group's first half.

Each read is therefore corrected against the second-half destinations held in S1
(the cross-stage bypass). The youngest matching lane of S1 supplies its new tag.
This compare and select stays within the cycle, so the mappings of a group reach
the next group's lookups without a bubble.

The first ``FIRST_HALF_LANES`` lanes (H below) then resolve the dependencies
among themselves. A source or old tag of lane *i* < H that matches the
destination of an older first-half lane takes that lane's new tag. These
lanes write the map at E4.

Tag selection
-------------

Tags for all ten lanes are selected in stage 1. The tag of lane *i* of class *c*
is the window entry of that class at position (head + offset\ :sub:`i`) mod 32.
The offset is the number of lanes before *i* with a destination of class *c*.
These prefix counts, and the pop count of each class, are computed from the
queue read data in the cycle between E2 and E3 and held in R0. The tag path in
stage 1 therefore starts from flops (the R0 offsets and the registered head) and
is a 5-bit add and a 32-to-1 select. The second half's tags travel in S1.

Stage 2
-------

In stage 2 the lanes from H to 9 correct their stage-1 reads against the
group's first-half destinations and against older lanes of their own half, take
the tags selected in stage 1, and write the map at E5.

At one edge the map can take the first half of the younger group (entering S1)
and the second half of the older group (entering DO). On the same register the
younger group wins. Within a half the higher lane wins.

H is the parameter ``FIRST_HALF_LANES``. Five lanes are planned and four to six
are allowed. It is chosen after the first synthesis to balance the two stages
and does not change throughput or latency.

Advance
-------

The rename pipeline advances as a whole. R0's group leaves stage 1 (a pop) when
all of the following hold:

* S1 is empty or advances at the same edge (S1 advances when DO is empty or
  dispatch takes DO's group)
* the registered window count of each class covers the group's destinations of
  that class
* fewer than 31 groups are in flight (registered count)
* the flush register is low and recovery does not hold R0
* the block is not in reset

R0 takes the next group from the queue when R0 is empty or pops. A group is
numbered when it leaves R0. Every stall condition comes from registered state,
and every pipeline register bank sits behind a clock gate.

Memories
========

The block uses 21 macros of the ASAP7 kit. Each is reached through a wrapper in
``rtl/`` (``rename_regfile_32x46``, ``rename_regfile_64x64``,
``rename_ram_64x256``). Behavioural models for simulation are in ``sim/``. Their
read data appears after the read edge and holds while the read enable is low. A
read and a write of one word at one edge read the old word.

.. list-table::
   :header-rows: 1
   :widths: 18 20 7 33 22

   * - Use
     - Macro
     - Count
     - Word
     - Address
   * - Uop queue
     - fakeregfile_32x46 (1R1W)
     - 10
     - one lane's 46-bit uop
     - queue slot (5 bits)
   * - Rename log
     - fakeregfile_32x46 (1R1W)
     - 5
     - two lanes of 23 bits (macro *k* holds lanes 2\ *k* and 2\ *k*\ +1)
     - group number [4:0]
   * - Integer free list
     - fakeregfile_64x64 (1R1W)
     - 2
     - eight 8-bit tags
     - ring word / 2 (macro 0 even words, macro 1 odd words)
   * - FP free list
     - fakeregfile_64x64 (1R1W)
     - 2
     - eight 8-bit tags
     - ring word / 2 (as above)
   * - Checkpoints
     - fakeram7_64x256 (1RW)
     - 2
     - a whole map of one class (macro 0 integer, macro 1 FP)
     - group number [5:0]

The lane valid bits of the queue and the per-slot state of the log are flops.
The map is 64 entries of 8 bits in flops, with one clock gate per entry.

Free lists
==========

Each class has its own free list, and the two are identical.

Ring
----

The free list is a ring of 128 words of eight tags (1,024 slots). Slot *s* is in
word *s*/8 at bits [8(*s* mod 8)+7 : 8(*s* mod 8)]. Even words are in macro 0 and
odd words in macro 1, each at address word/2. Head and tail are 10-bit slot
counters that wrap at 1,024. Tags are popped at the head in ring order. The tail
is always word aligned, and freed tags are written at the tail in whole words.

Window
------

A window of 32 tag flops sits in front of the ring. It is aligned to the ring,
so ring slot *s* is held at window position *s* mod 32 and the window holds up to
four ring words. The registered window count is the number of tags held at and
after the head. A group pops only when this count covers its destinations of the
class, so a tag counts only once it is in the window.

Each edge can issue a refill read of up to two consecutive ring words, one from
each macro. The read may be issued at the same edge as the pop that frees the
window slot, because the read decision uses this cycle's pop count, which comes
from R0. The data lands in the window at the next edge. A ring word is never read
at the edge that writes it.

Staging
-------

Old tags freed at retire gather in a staging register of their class, in
arrival order (retire order of groups, then lane order). The staging register
writes them at the tail as whole words, up to two words per edge, one in each
macro. At each edge it writes at the tail the whole words that it held before
that edge, so a tag is written one edge after it enters staging at the earliest,
and up to 17 tags wait. Writes go on during a flush recovery. Fewer than eight
tags cannot form a word, so at most seven tags wait in staging once no more
arrive.

Fill after reset
----------------

Reset clears head, tail, window and staging but not the macros. After reset
the block writes ring words 0 to 27 of each class, two per edge. Word *w* holds
tags 32 + 8\ *w* to 39 + 8\ *w* in slot order, so the ring holds tags 32 to 255 in
order, with the head at 0 and the tail at 224. The window refills from the ring
words as soon as they are written. ``decode_ready`` and ``reg_ack`` stay low
until the fill ends (see Reset).

Checkpoints
===========

When a group with at least one valid lane whose branch bit is set leaves R0 (at
E4), the map flops as they stand during its stage 1 are written to both
checkpoint macros at the group's number. The snapshot is the map before the
group. It lacks the second half of the previous group g-1 when g-1 is in S1,
because those writes enter the map at the same edge. Recovery replays them (see
Flush recovery).

The group number is 6 bits. It is 0 for the first group after reset, counts up
by one per group that leaves R0, and continues at g+1 after a flush of group g.
It travels with the group through S1 and DO. It is the dispatch side's own
numbering and the checkpoint index that ``flush_checkpoint`` carries.

Rename log and retire
=====================

At the dispatch edge each group writes its log word, at address group[4:0],
from DO. Macro *k* holds lane 2\ *k* in bits [22:0] and lane 2\ *k*\ +1 in bits
[45:23]. Each lane's 23 bits are laid out as follows.

=======  =======================================================
Bits     Field
=======  =======================================================
[4:0]    destination index
[5]      destination class (1 = FP)
[6]      destination present (lane valid and destination valid)
[14:7]   new tag
[22:15]  old tag
=======  =======================================================

Each of the 32 slots also has flops for the last surviving lane (the group's
highest valid lane at dispatch, lowered to *l* by a flush at lane *l*), the head
of each free list at the group's start, and a flag that S1 held the previous
group when this group left R0. The heads and the flag are recorded at the edge
at which the group leaves R0.

A group is in flight from the edge it leaves R0 until retire reads its log word.
R0 advances only while fewer than 31 groups are in flight.

The reorder buffer reports retired groups with ``retire_count`` (0 to 3 per
cycle), which adds to a pending count. One group per cycle, oldest first, reads
its log word when the log read port is free, and leaves flight at that edge.
Flush recovery has priority and holds the port at F1 to F3. At the next edge the old tags of the
group's surviving lanes that have a destination go to the staging register of
their class, in lane order.

Flush recovery
==============

A flush names group g and lane l. Lanes after l of group g and every younger
group are discarded. Groups that decode handed over at F0 or earlier and that
were not dispatched are discarded too. The first group that decode presents after
F0 is on the correct path, and it is numbered g+1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Action
   * - F0
     - The flush is sampled into the flush register, which is high for one
       cycle. ``dispatch_valid`` is low in that cycle.
   * - F1
     - The decode input register, the queue, R0, S1 and DO are emptied. A group
       presented in the cycle after F0 may be taken by decode at F1. Checkpoint
       g and log word g-1 are read, the windows are emptied and free-list reads
       stop. The map is not written.
   * - F2
     - The map takes the checkpoint. If the flag of g says that S1 held g-1, the
       surviving second-half lanes of g-1 (H up to its last surviving lane) are
       replayed over it. Log word g is read, and the last surviving lane of g is
       set to l.
   * - F3
     - The map takes the lanes of g from 0 to min(l, H-1) that have a
       destination. Each free-list head returns to the head saved for g plus the
       tags of that class taken by lanes 0 to l of g. The first refill read is
       issued.
   * - F4
     - The map takes the lanes of g from H to l. The second refill read is
       issued. The next group is in R0 if decode handed it over at F1.
   * - F5
     - Each window holds at least ten tags.
   * - F6
     - The next group leaves stage 1 at the latest.
   * - F8
     - Dispatch takes it at the latest.

The lanes of g are replayed in two steps because the write ports give the
higher lane priority only within a half. A replay that is already in the
snapshot writes the same value again, which is harmless. The replays go through
the map write ports of the replayed lanes, and a replay wins over the checkpoint
on the same entry. R0's group cannot leave stage 1 at F1 to F4.

F6 and F8 are the latest edges. When decode presented the next group in the
cycle after F0 and the refill read at F3 already gives its destinations, the
group leaves stage 1 at F5 and dispatch takes it at F7. Both bounds hold under
the conditions given in the Seacoast-REN interface, section Flush.

Group g keeps its surviving-lane count, so its retire frees only the old tags of
lanes 0 to l. From F1 the in-flight count covers groups up to g.
Retired groups reported in the cycle of a flush are counted as usual, because
they are older than g.

Flush during recovery
---------------------

A flush may arrive in any cycle, including during a recovery. A new flush
cancels every remaining step of the recovery in progress and starts again from
its own F1. Two flushes on consecutive edges are legal. A flush sampled at F1 to
F7 of an earlier one can only name a group that was dispatched before, so its
group is older than g or is g itself with a lane no higher than l. The block
ends in the state that the last flush alone would give, and its latency is
counted from that flush's F0.

Dispatch and credits
====================

Dispatch has no ready. It takes DO's group at every edge where
``dispatch_valid`` is high, and ``dispatch_valid`` is DO valid AND a nonzero
credit count AND NOT the flush register AND NOT the internal reset. The credit
spend and the log write use the same condition. The block holds 8 credits after
reset, spends one per dispatched group and gains one for each cycle with
``dispatch_credit`` high. DO holds its group while the count is zero. The count
saturates at 8. Exact timing is in the Seacoast-REN interface.

Register port
=============

The register port is a request and acknowledge port on ``core_clk`` with an
8-bit word address and 32-bit data. It reads the map entries (four tags per
word), the head, tail and counts of each free list, the queue, in-flight,
pending-retire and credit counts, and seven 32-bit event counters, which a write
clears. ``reg_ack`` rises one edge after a request is first sampled. The
handshake, the register map and the outcome where a register access meets a
rename write are in the Seacoast-REN interface.

Clocking, reset and test
========================

Clock
-----

``core_clk`` is the only clock. The ``func`` mode runs it at 1.25 ns and the
``shift`` mode (scan shift) at 10 ns on the same pin. In ``func``, ``scan_en``
is held low by case analysis. In ``shift`` it is timed as an input with the 5 ns
budget of every scan port, because it switches between the last shift edge and
the capture edge, so setup and hold are checked at the SE pin of every scan flop
and the test-enable pin of every clock gate. The two modes differ only in the
period, the port budgets and the handling of ``scan_en``. Setup uncertainty is
40 ps and hold uncertainty 10 ps in both modes. Every register bank of more than
a few flops is clocked through ``rename_clock_gate``.

Reset
-----

``core_rst`` is synchronous and active high. It is registered into ``reset_q``
and, at the same edge, into one copy for each unit (``reset_decode_q``,
``reset_queue_q``, ``reset_core_q``, ``reset_int_freelist_q``,
``reset_fp_freelist_q``, ``reset_history_q``, ``reset_credit_q`` and
``reset_register_q``). Each unit's copy is the reset of its flops and masks the
port inputs it takes, and ``reset_q`` gates the outputs. The copies always equal
``reset_q``. They exist so that each can be placed near its unit, because a single
reset register drove the worst setup path of the first routed run through its
fan-out tree. The block therefore enters reset one edge after ``core_rst`` is
sampled. If edge R is the first to sample ``core_rst`` high, the logic is reset at
R+1 and every later edge while ``reset_q`` is high.

``decode_ready``, ``reg_ack`` and ``dispatch_valid`` are each ANDed with NOT
``reset_q``, so no port transfer happens at R+1 or later. A transfer at R itself
uses outputs that were loaded before reset was seen. It is taken and discarded
with the rest of the work in flight. Values of ``dispatch_credit``,
``retire_count`` and ``flush_valid`` in a cycle in which ``core_rst`` is high are
ignored, because they reach the logic together with ``reset_q``. A register
request is not sampled until the ring fill has ended. Every clock gate whose
bank has a reset value has ``reset_q`` ORed into its enable, so that the reset
reaches flops that no write would open.

Reset clears control state only. Macro contents are treated as empty. If X is
the first edge that samples ``core_rst`` low, the ring fill writes at X+1 to
X+14, ``decode_ready`` is first high in the cycle after X+15, and the first
group can be taken at X+16. Reset values are listed under Tag numbering and
reset values.

A reset of the block discards every group it holds. The decode, dispatch,
retire and flush sides must be reset with it (see the Seacoast-REN integration notes).

Test
----

The design is full scan with 16 chains of equal length, within one flop. Chains
are stitched by placement after global placement, so ``scan_in`` is unused and
``scan_out`` is tied low in the RTL. The kit's scan flop has only a QN output,
so a chain can invert between its input and output. ``scan_en`` drives the test
enable of every clock gate, which opens all gates during shift.

Floorplan
=========

The RTL is frozen (see RTL freeze and outline below), and the outline is fixed
from the frozen RTL's placed area at 46% utilization.

Outline
-------

The outline is an L. It is a bounding box of W by H from which the northeast
notch of 0.4W by 0.4H is removed. The trial box is about 180 um square, which
gives a west arm 108 um wide and a lower arm 108 um tall. With the origin at the
southwest corner the trial corners are (0, 0), (180, 0), (180, 108), (108, 108),
(108, 180) and (0, 180). The die is a rectilinear outline. If a later stage
cannot handle it, the notch becomes a full placement and routing blockage, and
the run record says so.

Edges
-----

==================================  ===============  ====================================
Edge                                Trial length     Pins
==================================  ===============  ====================================
West                                180 um           ``core_clk``, ``core_rst`` at the
                                                     north end, register port, scan (110)
North, west arm                     108 um           decode in lane order, lane 0
                                                     westmost, ``decode_ready`` at the
                                                     west end (472)
Notch inner edges                   72 + 72 um       flush, on the west edge of the notch
                                                     beside the checkpoint stack (11)
East, lower arm                     108 um           ``retire_count`` (2)
South                               180 um           dispatch in lane order from west to
                                                     east, with ``dispatch_valid`` and
                                                     ``dispatch_credit`` (792)
==================================  ===============  ====================================

The block has 1,387 signal pins. Pins use M4 on vertical edges and M5 on
horizontal edges. Each lane's valid bit sits next to the lane's bits.

Placement
---------

==================================  ==================================================
Region                              Contents
==================================  ==================================================
North band of the west arm          decode input register, ten queue macros in lane
                                    order as five mirrored pairs
Middle of the west arm              R0, the map table at the centre, stage 1 and
                                    stage 2 by lane from west to east
East side of the west arm           both checkpoint macros stacked against the notch
                                    corner, pins facing west to the map
Junction of the arms, south of the  free-list windows, prefix offsets and tag
checkpoint stack                    selection
Lower arm, west end                 the four free-list macros, next to the windows
Lower arm, east part                the five log macros near DO and the east edge,
                                    retire and staging logic at the east edge
South band of both arms             DO and the dispatch pins in lane order
West edge                           register port, scan, clock and reset register
==================================  ==================================================

The kit's macros have every signal pin on one long edge. The queue macros stand
as five pairs, the west macro in MY and the east one in R0, so that their pin
edges face a common channel of 8 um. Pair *k* holds lanes 2\ *k* and 2\ *k*\ +1.
Macros use only the orientations R0, MX, MY and R180, which keep their M4 supply
pins horizontal under the M5 straps. The windows and the tag selection sit at the
junction so that neither leg of the tag path crosses a whole arm.

Layers and power grid
---------------------

Signals route on M1 to M7. M8 and M9 carry the power grid, and below M8 there
are only the M1 and M2 rails under the standard cells, the via stacks that join
them to M9, and M5 straps over each macro that reach its M4 supply pins and rise
to M8.

==========  ======================================================================
Layer       Power grid
==========  ======================================================================
M1, M2      rails on every row boundary, 0.018 um, VSS and VDD alternating
M8          one 0.12 um strap in every gap between rails, of the net of the rail
            below it, so each net has a strap every 0.54 um
M9          1.44 um straps every 2.5 um, VDD and VSS alternating, VDD at
            x = 6.4 + 5k um
Stacks      two cuts wide, from each rail to every second M9 strap of its net
            (VDD at x = 6.4 + 10k um), so each rail is tied to M9 every 10 um
==========  ======================================================================

The chip feeds each rail from bumps on a 50 um grid. VDD and VSS bumps share
the rows, with VSS 25 um east of VDD, and the grid is centred on the die's box
(VDD columns at x = 6.4 + 50i um, rows at y = 19 + 50j um). The IR analysis
takes its sources on the M9 straps under each 16 um bump pad. The sizes come from
the drop budget below (see IR drop).

Sizes and margins
=================

Figures marked (estimate) come from the trial numbers of the Seacoast-REN
architecture plan (section Budgets) or from abstract macro models, and are not
measured on this design yet. Everything else follows from the design and the
kit's macro sizes.

Ring against free tags
----------------------

Each class has 256 tags and 32 registers that always map one, so at most 224
tags are free. Between the head saved for the oldest group in flight and the
tail, every slot holds a different tag, either free or taken by a group in
flight. The tail therefore never runs more than 256 slots ahead of any head that
a flush can restore, and the 1,024-slot ring has four times that. The size comes
from the macros (two macros of 64 words of eight tags), not from need.

Window of 32 tags
-----------------

Let h(k) be the head after edge k. The reads issued at edge k-1 knew the pop of
that edge, so they cover every word up to floor(h(k-1)/8)+3 that the ring
holds. They land at edge k, when the head moves by at most ten slots. The count
registered after k is
therefore at least 8 floor(h(k-1)/8) + 32 - h(k-1) - 10, which is at least
32 - 7 - 10 = 15 tags. The pop at edge k+1 needs ten, so ten pops per cycle never
stall on the window. Ten slots cross at most two word boundaries, so two reads
per edge keep up.

A window of S tags in whole words gives S - 17, and S - 17 >= 10 needs S >= 27,
which rounds up to four words. The Seacoast-REN architecture plan (section
Memories) asks for at least 28 tags. The derivation gives 27, and both round to
the 32 used here, which is also the size that keeps window positions aligned
with ring slots.

After a flush the first refill read at F3 fetches the word holding the restored
head and the next, which gives 16 - o tags for a head at offset o in its word.
At o = 7 that is only 9, which is why the group waits until the second read
lands at F5, when the window holds 32 - o >= 25 tags.

Tags held in staging
--------------------

Whole-word writes leave at most seven tags in staging once no more arrive. At
least 224 - 7 = 217 tags of each class then reach the ring when no group is in
flight, more than the ten a group can need, so R0 never waits for a tag that
only a younger group could free. Retire frees at most ten tags of a class per
cycle and staging writes up to sixteen, so staging does not grow under full
load.

In-flight limit
---------------

The log has 32 words, addressed by group[4:0]. A flush of g replays log word
g-1, which is overwritten only by group g+31. That group needs g to g+31 in
flight, 32 groups, while g is still in flight because it may still be flushed. A
limit of 31 groups in flight keeps word g-1 intact, and it also keeps the log
words of all groups in flight distinct. Note that 31 groups of ten integer
destinations would need 310 tags against 224, so integer-heavy code stalls on
tags before it reaches this limit.

Latency and throughput
----------------------

Decode to dispatch takes E0 to E6, which is 6 cycles against the specification's
7. Flush to the first correct-path dispatch takes F0 to F8 at the latest, which
is 8 cycles against the specification's 9. Both are counted in edges from E0 or
F0 to the edge at which dispatch takes the group.

Throughput is the number of uops dispatched in the sustained part of a run
divided by the number of edges from its first dispatch to its last, both
counted. 100 full groups without a bubble give 10.0, and one bubble gives 9.9.

Queue macro pairs
-----------------

A fakeregfile_32x46 is 6.08 um by 16.8 um with every pin on a 16.8 um edge. A
mirrored pair is 6.08 + 8 + 6.08 = 20.16 um wide, so five pairs take 100.8 um,
about 101 um of the 108 um arm, and 7.2 um remain for the halos between pairs and
at the arm's ends. Ten single macros, each with 5 um of rows on its pin edge,
would need 10 x 11.08 = 110.8 um. Turned by R90 they would need 168 um and turn
their M4 supply pins parallel to the M5 straps.

Pin edge
--------

The south edge carries 792 pins on 180 um, 0.227 um per pin, or about 4.7 M5
tracks at 48 nm pitch. The north edge of the west arm is almost as dense, with
472 pins on 108 um (0.229 um per pin). Both edges scale with the outline at RTL
freeze.

Trial outline
-------------

The macros cover 5,580.7 um2 by the kit's abstract sizes: 15 x 102.1 um2
(32x46), 4 x 234.1 um2 (64x64) and 2 x 1,556.1 um2 (64x256). The cells are
about 6,500 um2 (estimate). As a check, 5,100 scan flops of 0.365 um2 take
1,859 um2 and leave 0.12 um2 for each of the other 38,400 cells, about one
AO22x1. At 46% the L-shaped core needs 12,080.7 / 0.46 = 26,262 um2, and an L
of area 0.84 W\ :sup:`2` then needs a core box of 176.8 um. The plan's box of
about 180 um is the die with about 1.6 um of core margin on each side. A core box
of a full 180 um would sit at 44.4%.

The plan counts about 43,500 cells and 5,100 flops (estimate), and the
requirements about 50,000 cells. The outline is fixed from the synthesized
area, not from either figure.

RTL freeze and outline
----------------------

The RTL is frozen at commit bed6943. Its last change declared the free-list
staging entries as one packed array, because sign-off's RTL comparison of the
first back-end netlist could not pair 72 staging registers: synthesis had read
one free list's unpacked entries as a memory of 16-bit words and named the
registers by word. A later RTL change needs a reason from a report, a review or
a failing test.

One change has been made since the freeze, at commit d24b94a. Run B6's worst
setup path (-24.0 ps at SS, 19 endpoints) started at the single reset register
and reached a map entry through its fan-out tree and the flush replay's select
logic. Each unit now registers ``core_rst`` into a copy of its own (see Reset).
The bench, the four-state run and sign-off's equivalence check are run on the
changed RTL. The outline is unchanged, because the copies add eight flops.

The frozen RTL's placed database (run P4) holds 12,908 um2 of cells, taps and
macros, measured over the L-shaped core by the project's floorplan check. At
46% the L-shaped core needs 12,908 / 0.46 = 28,061 um2. With the same margins
(2.16 um on each side) and a notch of 0.4 of each side, the floorplan's own
rounding to sites and rows gives:

=========================  ==========================================
Item                       Value
=========================  ==========================================
Bounding box (die)         187.866 um wide, 187.92 um tall
die_area_um2               35,304 (the bounding box, as sign-off
                           measures it)
Notch (northeast)          75.114 um wide, 75.06 um tall; inner
                           corner at (112.752, 112.86)
Die corners                (0, 0), (187.866, 0), (187.866, 112.86),
                           (112.752, 112.86), (112.752, 187.92),
                           (0, 187.92)
L-shaped die area          29,666 um2
L-shaped core area         28,061 um2, 46.0% utilization
=========================  ==========================================

The floorplan script reaches this outline with a box setting of 187.88 um. The
first layout passes (runs P4 and B2 to B5) were made on the trial outline,
186.57 um square with a notch of 74.63 by 74.52 um, at 46.7%; run B6 and later
runs use the outline above.

Timing budgets
--------------

The cycle is 1,250 ps with 40 ps of setup uncertainty, and sign-off applies 5%
OCV. The stage-1 read path (R0 specifier, map read, cross-stage bypass,
first-half select, S1) is 550 ps at SS (estimate). With OCV it takes 578 ps and
leaves 632 ps before setup time and skew. The window update is 400 ps (estimate)
and leaves 790 ps the same way.

The longest path is the first-half tag into the map. It runs from R0 to the
offsets and window select at the junction and back to the 64 map entries. With
the selection in the lower arm, the wires were estimated at 197 um out from
lane 0 and 120 um back, which is 235 ps at 0.74 ps/um with repeaters. The whole
path is about 925 ps (estimate), of which about 690 ps is logic. With OCV it is
971 ps, and 1,250 - 40 - 971 = 239 ps remain for the capture flop's setup and
for clock skew. If those take about 40 ps together (estimate), about 200 ps is
left, as the plan states. Placing the selection at the junction shortens both
wires, so 925 ps is kept as the budget until the placement run reports the
path.

IR drop
-------

The specification's limit is 3% per rail, which sign-off applies to the typical
corner's 0.7 V as 21 mV. The block draws about 127 mW there (run B6), about
180 mA on 0.035 mm2, and each bump of a rail feeds about 15 mA.

The drop at the worst point was split by running sign-off's IR analysis again
with one part of the grid at negligible resistance. The mesh is M8, M9 and the
vias between them, the stacks are V2 to V7 (which include the macro straps'
vias), and the rails are M1, M2 and V1. The parts overlap, so they do not add up
to the total.

=======================  ===============  ===============
Part (VDD / VSS, mV)     B6 grid          Present grid
=======================  ===============  ===============
Mesh                     30.5 / 59.8      6.0 / 9.1
Stacks                   10.2 / 12.6      4.0 / 4.1
Rails                    7.6 / 21.8       1.0 / 1.0
Total                    45.5 / 73.6      17.4 / 17.2
Percent                  6.5 / 10.5       2.5 / 2.5
=======================  ===============  ===============

Both columns are on B6's placement and power. The B6 column is B6's own grid
and bumps (M8 of 0.12 um every 1.62 um per pair, M9 of 1.6 um every 10 um per
pair, VSS bumps offset 25 um in both directions). The mesh was the largest part,
so M8 went to every rail gap and M9 to every 2.5 um. Stacks on every M9 strap
would double their number to about 14,000 (2.2% and 2.3% in a trial), and the
signal layers would have to route around each of them, so only every second
strap of a net carries stacks. A rail tied every 10 um drops about 1 mV.

Hold repair
-----------

The macros have 1,710 data, address and enable inputs: 58 on each of the 15
32x46 macros, 78 on each 64x64 and 264 on each 64x256. The plan estimates
55 ps of hold repair at about 1,700 of them (estimate). The buffers for the queue
macros must fit in the 8 um pin channels.

Scan chains
-----------

About 5,100 flops (estimate) in 16 chains give twelve chains of 319 flops and
four of 318. One load then takes 319 cycles, 3.19 us at 100 MHz.

Tag numbering, reset values and the ECO
=======================================

Integer and FP tags are numbered separately, 0 to 255 in each class. The class
bit of a specifier selects the file, so integer tag 5 and FP tag 5 are different
registers. Dispatched tag fields carry only the 8-bit number.

After reset every map entry r of each class holds tag r, and each free list
holds tags 32 to 255 in order. The block holds 8 credits, and the queue,
pipeline, in-flight and pending-retire counts are zero. The first group that
leaves R0 is numbered 0, so the first integer destination after reset gets tag
32 and the first FP destination gets FP tag 32.

Integer register 0
------------------

The ECO changes one rule after closure. A uop whose destination is integer
register 0 must neither take a tag nor write the map. With the ECO, a lane has a
destination when its lane valid and destination valid bits are both set and its
destination is not integer register 0 (class 0, index 0). Every rule of the
earlier sections holds with this definition, so such a lane is renamed as a
valid lane without a destination. Integer register 0 keeps integer tag 0, which
it holds from reset, and tag 0 never reaches a free list. FP register 0 is an
ordinary register and is renamed as before.

The change is made once, at R0's input. In each lane of the queue read data,
destination valid (bit 6) is cleared when bits [5:0] are all zero, before the
data reaches R0 and the prefix counter. The pop counts, the prefix offsets, the
cross-stage bypass, the match networks of both halves, the map write enables,
the log word and the dispatched uop therefore all see no destination. Only bit 6
is changed, and the destination index and class travel on as received. Changing
only the pop counts and the write enables would give one tag to two lanes and
free tag 0 at retire. The change adds a six-input OR and an AND in each lane on
the path from the queue macros' read data to R0 and the prefix counts.

The cases below follow from the rule. Each assumes that the block has been reset
since power-on.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Behaviour with the ECO
   * - Valid lane with destination integer register 0
     - Takes no tag and writes no map entry. It does not count toward the
       integer tags that its group needs to leave R0, so a group whose only
       integer destinations are register 0 never waits for integer tags. It is
       dispatched with bit 6 low and a new tag field of zero, and bits [5:0] and
       [45:7] are as received.
   * - Old tag of that lane
     - Looked up as for any lane, from integer register 0. The field holds
       integer tag 0.
   * - Any source that names integer register 0
     - Integer tag 0. No lane matches it in the bypass or in either half's
       match network, and its map entry is never written.
   * - Branch lane with destination integer register 0
     - The lane has no destination, but its group is still a branch group and
       writes its checkpoint at E4. A flush may name this lane.
   * - Log entry of that lane
     - Present bit (bit 6) low. Index, class, new tag and old tag are zero.
   * - Retire of its group
     - Frees nothing for the lane, so tag 0 never enters staging.
   * - Flush of its group at that lane or a later one
     - The restored head counts no tag for the lane, and the replays write
       nothing for it.
   * - Lane valid low
     - As before, the lane takes no tag and writes nothing, whatever its
       destination bits hold.
   * - Destination valid low
     - As before, whatever bits [5:0] hold.
   * - Destination FP register 0 (bits [6:0] = 1100000)
     - As before, the lane takes an FP tag and writes the FP map.
   * - Integer map word 0 on the register port (address 0x00)
     - Bits [7:0] read zero at all times after reset.

Building the ECO
----------------

The frozen RTL in ``rtl/`` is not edited. The ECO is kept in ``eco/`` as patches
to the frozen sources, and the RTL change is ``eco/rtl.patch``. You build the
ECO'd sources with ``make eco-src``, which copies the RTL, the model, the
testbench, the macro models and the tests to ``build/eco/src`` and applies every
patch in name order. It fails if a patch does not apply, and it is redone only
when the content of the sources or the patches changes. ``make eco-check`` runs
the function checks (lock, design, bench, coverage and mutants) of the
configuration ``rename_eco`` on that copy.

The ECO is taken on the closed database as the configuration ``rename_eco``.
The outline, pins and macro placement are kept, at most 2% of the instances may
be touched, and every target must be met again.

``make eco-layout`` runs ``flow/scripts/eco_zero_dest.tcl`` on the routed
database named by ``ZERO_DEST_IN``. It finds each queue macro's read data by
name, traces the fan-out of bit 6 and stops if it reaches any register other
than R0's uop bit, the pop counts and the later lanes' offsets. In each lane it
adds an OR5 of bits [4:0] and an OA21 with bit 5 and bit 6, in SLVT because the
queue macros are clocked after the pop count registers, and moves every load of
bit 6 to the new net, which takes the RTL's name ``queue_dest_valid``. Only the
new cells are legalized, and only the nets whose pins changed, with those of the
cells beside the new ones, are routed again. Timing, slew and capacitance at the
change's endpoints are compared before and after the edit, and the new logic
alone is repaired if the edit breaks them. ``make eco-finish eco-gds`` then take
the result through the back end's finishing stage and GDS, ``make eco-count``
counts the touched instances against the frozen database
(``scripts/count_touched.tcl``, which also fails if a macro moved), and
``make eco-signoff`` runs ``signoff run signoff/rename_eco.toml`` and the
project's own checks on it.
