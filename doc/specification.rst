Vandalia-RAST specification
===========================

Vandalia-RAST is the raster engine of one graphics cluster. It takes one
triangle at a time from the west edge, walks it in 8x8-pixel tiles against a
hierarchical Z store, and sends quads of 2x2 pixels with 4x MSAA coverage out
of the east edge. A 128-bit attribute bus passes through it in exactly four
cycles. A preempt request can stop the engine inside a triangle. The engine
then saves its state to an on-chip save area. After a restore it resumes
inside the same triangle and sends again every quad that the pixel dispatcher
had not acknowledged.

The block is built flat in ASAP7 as the level ``vrast``, clocked by
``core_clk`` at 943 ps (1.06 GHz). It holds about 50,000 cells and 16 SRAM
macros. This document is the specification that the RTL, the reference
model and the testbench are written from. The ports and registers are
described in the interface guide (Vandalia-RAST interface), and the review
findings in the design review table (Vandalia-RAST design review).

Coordinates and numbers
-----------------------

You give vertices in screen space as signed 16.8 fixed point, so one pixel is
256 subpixel units. The render window is 512 x 512 pixels and holds
64 x 64 tiles of 8 x 8 pixels. Two by two tiles form a group of 16 x 16
pixels, so the window holds 32 x 32 groups. Every vertex must lie in the guard
band from -512 to 1023 pixels on both axes. The engine does not check this,
and a vertex outside it gives undefined coverage.

Sample positions
^^^^^^^^^^^^^^^^

Each pixel has four samples. Their offsets from the pixel's top-left corner,
in subpixel units, are given below. Sample ``s`` of pixel ``p`` is coverage
bit ``4p + s``, and the pixels of a quad are numbered 0 (top left),
1 (top right), 2 (bottom left) and 3 (bottom right).

====== ========= =========
sample x offset  y offset
====== ========= =========
0      96        32
1      224       96
2      32        160
3      160       224
====== ========= =========

Edge functions
^^^^^^^^^^^^^^

Edge ``i`` runs from vertex ``a`` to vertex ``b``, with (a, b) = (0, 1),
(1, 2) and (2, 0). In subpixel units, the raw edge function is::

    F_i(x, y) = (x - x_a) * (y_b - y_a) - (y - y_a) * (x_b - x_a)

The doubled signed area is ``F_0(x_2, y_2)``. If it is zero, the triangle is
empty. If it is negative, every edge function is negated (orientation
``sigma = -1``), so that the interior is positive for either winding. Edge
``i`` then has the coefficients ``A_i = sigma * (y_b - y_a)`` and
``B_i = -sigma * (x_b - x_a)``.

An edge is a top-left edge when ``A_i > 0``, or when ``A_i = 0`` and
``B_i > 0``. A sample at (x, y) is covered when, for all three edges,
``sigma * F_i(x, y) > 0``, or ``sigma * F_i(x, y) = 0`` and the edge is a
top-left edge. The engine folds this rule into a bias. It stores
``E_i(x, y) = sigma * F_i(x, y) - bias_i``, where ``bias_i`` is 0 for a
top-left edge and 1 otherwise, and a sample is covered when every
``E_i >= 0``.

Widths
^^^^^^

Within the guard band, coordinate differences lie below 1536 pixels, that is
below 2^19 subpixel units, so ``A_i`` and ``B_i`` are 20-bit signed values.
The distance from a vertex to any sample of the window is also below 2^19
units in each axis, so each product is below 2^38 in magnitude and an edge
value is below 2^39. Edge values are held as 42-bit signed integers, which
leaves room for the tile and block offsets that are added to them. All edge
arithmetic is exact.

Depth plane
^^^^^^^^^^^

The sender computes the depth plane. Depth is a 16-bit unsigned value. The
plane is given as ``z0``, the depth at pixel (0, 0) in units of 1/256, and the
slopes ``zx`` and ``zy`` in units of 1/65536 per pixel, each a 32-bit signed
integer. The engine evaluates the plane only at tile corners, which have
integer pixel coordinates, as ``Q(x, y) = 256 * z0 + zx * x + zy * y`` in
units of 1/65536. This fits 44 signed bits.

Primitive beat
^^^^^^^^^^^^^^

=========== ======= =================================================
bits        name    meaning
=========== ======= =================================================
23:0        x0      vertex 0 x, signed 16.8
47:24       y0      vertex 0 y
71:48       x1      vertex 1 x
95:72       y1      vertex 1 y
119:96      x2      vertex 2 x
143:120     y2      vertex 2 y
175:144     z0      depth at pixel (0, 0), signed, 1/256 units
207:176     zx      depth slope in x, signed, 1/65536 units per pixel
239:208     zy      depth slope in y, signed, 1/65536 units per pixel
255:240     tag     primitive tag, copied into every quad record
=========== ======= =================================================

Quad beat
^^^^^^^^^

A beat on the east port carries a 16-bit sequence number in bits 15:0 and
four 60-bit quad records. Lane ``k`` occupies bits ``16 + 60k + 59`` down to
``16 + 60k``. A lane whose coverage is zero is empty and all its bits are
zero. With ``PIXELS_PER_CYCLE`` = 8 only lanes 0 and 1 are used, and the port
stays 256 bits wide.

====== ========= ============================================
bits   name      meaning
====== ========= ============================================
15:0   coverage  bit 4p + s for pixel p and sample s
23:16  quad_x    pixel x / 2
31:24  quad_y    pixel y / 2
37:32  slot      primitive store slot
53:38  tag       the primitive's tag
59:54  zero      always zero
====== ========= ============================================

Every beat holds the quads of exactly one block of one primitive, and a beat
is sent only when at least one of its lanes is not empty. Sequence numbers
count up by one for each beat, wrap at 2^16, and run on without a break across
preemption and restore. They start from 0 after reset.

Operation
---------

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

Latencies count clock edges from edge 0, the edge at which the port register
samples the input, to the edge at which the other side samples the output.
The table gives the edge at which each stage registers its result on the path
from ``prim_valid`` to the first quad. No stage can be added to this path
without taking another out.

The bound of 17 holds for a triangle that lies inside one block and covers a
sample, when the engine is idle and no tile is rejected. Its box holds only
that block, so the walk sends one group, hierarchical Z accepts one tile, and
the first beat leaves at edge 16, one under the bound. For any other
triangle the first beat leaves at edge 16 only when the first block that the
fine rasterizer takes is covered. Each group walked before that block, each
earlier block of the box that no edge excludes, each earlier accepted tile
whose blocks are all skipped and each stall of the walker can add a cycle, so
such a triangle can miss the bound.

The requirement's bound is therefore missed on small triangles that span more
than one block. The workload test of the top-level testbench sends 256 small
triangles of 3 to 20 pixels at random places, each with a sample strictly
inside its first walked group. Their worst first beat leaves at edge 19 at
both sizes, two over the bound, in sign-off's bench check at 8 pixels a cycle
and in a Verilator build of the same test at 16. The miss stays on sign-off's
pending list. The same test also sends 256 triangles, each inside one block
at a random place with a sample strictly inside it, and their worst first
beat leaves at edge 16 at both sizes. The unit-level top's
first-quad test holds the same triangles to the bound, and its survey sends
200 random triangles of each span from 4 to 64 pixels, one at a time, so
that you can see what the others take. In the Verilator run of ``make unit``
on the RTL of release 1.3 it gave these first-quad latencies, in cycles.

=========================================== ============== ==============
triangles of the survey                     8 pixels       16 pixels
=========================================== ============== ==============
first walked group holds a covered sample   16 to 21,      16 to 19,
                                            38 of 899      16 of 906
                                            over 17        over 17
first walked group holds no covered sample  17 to 22,      17 to 21,
                                            44 of 68       34 of 63
                                            over 17        over 17
=========================================== ============== ==============

===== ================= ==============================================
edge  unit              result registered
===== ================= ==============================================
0     vrast_prim_in     port register of prim_valid and prim_data
1     vrast_setup       differences, bounding box, start group
2     vrast_setup       first half of the products
3     vrast_setup       second half of the products
4     vrast_setup       record (orientation, bias, start values)
5     vrast_prim_store  SRAM write, record bypassed to the walker
6     vrast_walker      first group and its edge values
7     vrast_hiz         Z read issued, tile classes and depth ranges
8     vrast_hiz         test and update, write back, block masks
9     vrast_hiz         tile bus station
10    vrast_fine        tile queue output (bypassed when empty)
11    vrast_fine        pixel edge values of the first block
12    vrast_fine        sample coverage of the block
13    vrast_quad_out    beat packed and numbered
14    vrast_quad_out    replay window write, station
15    vrast_quad_out    port register of quad_valid and quad_data
===== ================= ==============================================

The acknowledge path returns credits in 5 cycles, one under the bound of 6.

===== ================= ==============================================
edge  unit              result registered
===== ================= ==============================================
0     vrast_quad_out    port register of ack_valid and ack_seq
1     vrast_quad_out    held acknowledge, compare against every entry
2     vrast_quad_out    retiring prefix counted, middle station
3     vrast_prim_store  free count updated
4     vrast_prim_in     prim_credit port register
===== ================= ==============================================

The attribute pipe has four flop stages, so ``attr_out`` is sampled at edge
4. It has no reset and no enable. The first stage stands just east of the
save area, the second and third at a third and two thirds of the strip, and
the fourth at the east edge, beside the quad and acknowledge port registers.
The credit register stands with the first stage, near its pins.

Input and credits
^^^^^^^^^^^^^^^^^

The sender may launch one beat for each credit that it holds, and at most one
beat every two cycles. Each beat spends one credit. ``prim_credit`` gives the
number of credits returned in the cycle, from 0 to 64. The sender holds no
credit after reset, after it first samples ``preempt_ack`` high, and from the
edge at which the register port samples a ``COMMAND.restore`` write. A
refused restore returns the credits that the sender held at that edge.
After reset the engine clears the hierarchical Z store and then returns 64
credits in one count.

A beat that arrives without a credit, in the cycle right after an accepted
beat, after the input has closed for a capture, or while a restore runs, is
dropped, spends no credit and sets ``ERROR.beat_dropped``. The input judges
each beat against the credits that the sender held when it launched the beat,
so a credit that the sender samples at an edge covers beats sampled from the
next edge on. The engine forgets its count of the sender's credits when the input closes
for a capture or a restore.

Setup
^^^^^

Setup takes two cycles a triangle and shares four 20 x 20 multipliers over
both. It computes the orientation, the coefficients and bias of each edge,
the bounding box in groups, the block column and row pair of each box edge
inside its group, the start group and the edge values and depth at the start
group's top-left corner. The bounding box is the box of the three
vertices in whole pixels, from ``floor(min x)`` to ``ceil(max x) - 1``,
clipped to the window. A triangle with zero area or an empty clipped box is
empty. An empty triangle still takes a store entry and retires in order.

The start group is the group holding the top vertex, the vertex with the
smallest y, the smallest x among equals. Its group coordinates are clamped
into the bounding box. For an empty triangle only the empty mark, the tag and
the slot are used, and the other fields of its record are unspecified.

Primitive store
^^^^^^^^^^^^^^^

The store has 64 entries of 512 bits in two fakeram7_64x256 macros side by
side. Entries are taken in ring order and freed in ring order, because
primitives retire in order. So the free list is a pair of pointers and the
store slot of a primitive is its position in the ring. The record written at
edge 5 is also passed straight to the walker when the walker is waiting.

Walk order
^^^^^^^^^^

The walker visits the groups of the bounding box, one group a cycle, in this
order. The start group lies on the box's north row, because it holds the top
vertex and is clamped into the box. The reference model follows the order
exactly.

1. Walk the start row from the start group east to the box's east edge.
2. Return to the group west of the start group, if there is one, and walk
   west to the box's west edge.
3. Step down one row and walk the whole row in the direction opposite to the
   last one, starting from the column where the last row ended. Repeat until
   the box's south row is done.

The walker's loop holds one adder on each edge value, a sign test and a
select, and closes in one cycle. The step constants are ``4096 * A_i`` for a
step in x and ``4096 * B_i`` for a step in y, and the depth steps are
``16 * zx`` and ``16 * zy``. The return to the saved cursor of step 2 adds
``-4096 * A_i`` to the start group's saved values.

The walker sends every group of the walk, and marks the last one. An empty
triangle sends a single group, its start group, with every tile skipped and
the last mark, so that its end reaches the quad output. A resume does not
apply to an empty triangle. The walker takes a new record only when it holds
none, so one cycle passes between the last group of a triangle and the first
group of the next, and a triangle of one group takes two cycles, which matches
setup.

Tile classes
^^^^^^^^^^^^

For each tile of a group, the hierarchical Z stage evaluates every edge at the
tile's four corners, using the stored values ``E_i`` with their bias. A tile is outside if, for some edge, all four corner
values are negative. It is full if all twelve corner values are at least 0,
and partial otherwise. Because samples lie inside the tile and edges are
linear, an outside tile has no covered sample and a full tile has every
sample covered.

The triangle's depth range over a tile is taken from the plane at the tile's
four corners: ``zmin = floor(min Q / 65536)`` and
``zmax = ceil(max Q / 65536)``, each clamped to 0 and 65535.

Hierarchical Z
^^^^^^^^^^^^^^

The store holds a 16-bit minimum and maximum depth for each of the 4,096
tiles. Bank ``b`` holds the tiles with ``b = 2 * (tile y bit 0) + (tile x bit
0)``, so a group has one tile in each bank. Within a bank, macro
``(gx + gy) mod 2`` holds the group, the word address is
``{gy, gx[4:2]}`` and ``gx[1]`` selects the upper (1) or lower (0) 32 bits.
A tile's half word is ``{zmax, zmin}``.

A tile that is not outside is tested, whether or not it holds a block of the
bounding box. With the depth test ``less``
(``CONTROL.depth_greater`` = 0) the tile is rejected when its ``zmin`` is at
least the stored maximum. When it passes, the stored minimum becomes
``min(stored min, zmin)``, and for a full tile the stored maximum becomes
``min(stored max, zmax)``. With ``greater`` the tile is rejected when its
``zmax`` is at most the stored minimum, the stored maximum becomes
``max(stored max, zmax)``, and for a full tile the stored minimum becomes
``max(stored min, zmin)``. A cleared tile holds 0 and 65535, so before
updates narrow it only a tile whose range lies entirely at 65535 (less) or at
0 (greater) is rejected.

A tile that passes is accepted when it holds a block of the bounding box.
A tile outside the box is tested, counted when rejected and updated like any
other, but it is not passed to the fine rasterizer.

The test reads a word at one edge and writes the whole word back at the next.
A read of the word that is being written takes the written value instead of
the macro's. A read of another word of the macro that is being written stalls
the walker one cycle.

Fine rasterizer
^^^^^^^^^^^^^^^

The tile queue holds accepted groups and is bypassed when empty. The fine
rasterizer takes the accepted tiles of a group in tile order, top left, top
right, bottom left, bottom right. Each tile is split into blocks of
``PIXELS_PER_CYCLE`` pixels, 4 x 4 pixels at 16 and 4 x 2 at 8, taken in
row order. A block is skipped when it lies outside the triangle's bounding
box, or when, for some edge, all four of its corners are negative. A block
outside the box holds no covered sample, since the box holds every sample of
the closed triangle. A skipped block costs no cycle, but an accepted tile
whose blocks are all skipped costs one. The rasterizer takes one block a cycle and tests
every sample of it. The block's quads are the lanes of one beat, in row
order. A block with no covered sample sends no beat. The block that ends a
primitive always reaches the quad output with its end mark, with empty lanes
if it covers nothing, and the quad output then sends no beat for it.

Quad output and retire
^^^^^^^^^^^^^^^^^^^^^^

The quad output numbers each beat and writes its lanes into the replay window
(four fakeram7_128x64 macros, lane ``k`` in macro ``k`` at address
``seq[6:0]``). At most 128 beats can be outstanding, so numbering stalls while
128 beats await acknowledgement. The beat that makes 128 outstanding overwrites
the window entry of the held acknowledge, which the checkpoint still needs, so
the quad output first keeps that entry's block position in a register. This
costs one cycle, only at the limit.

A primitive is done at the edge at which the quad output takes the block
that carries its end mark. When that block covers a sample, this is the edge
that numbers the primitive's last beat. When it covers none, the quad output
sends no beat for it, and any earlier beat of the primitive was numbered
before. Marking it done when its last block leaves the fine
rasterizer would let the compare retire it before its last beat is numbered. For
each store slot the quad output keeps whether the primitive is done, whether
it has sent a beat, and the sequence numbers of its first and last beats.
The acknowledge is cumulative. A primitive retires when every primitive before
it has retired, it is done, and it has sent no beat or its last beat is
acknowledged. Any prefix of the ring can retire in one cycle, and
``prim_credit`` returns the count. Sequence numbers are compared modulo 2^16
within a window of 2^15.

An acknowledge is accepted when its number lies between the held acknowledge
and the last beat transferred at the east port, both included, modulo 2^16. Any other acknowledge is
ignored and sets ``ERROR.ack_range``.

Memories
--------

Every SRAM sits behind a ``vrast_sram_*`` wrapper that holds one kit macro as
``u_macro`` and its clock gate. A read issued at one edge gives its data in
the cycle after that edge, and the data after a write is never used. The
macro sees a clock edge only in a cycle that accesses it, outside reset and
scan shift, so its read data holds through idle cycles, and the design never
reads it there.

================== ============= ================== =============================
unit               instance      macro              contents
================== ============= ================== =============================
primitive store    u_sram_0, 1   fakeram7_64x256    64 records, bits 255:0 and
                                                    511:256
hierarchical Z     u_bank0 to 3  fakeram_256x64     two macros a bank, 1,024
                   u_sram_0, 1                      tiles a bank
replay window      u_sram_lane0  fakeram7_128x64    lane 0 to 3 of the last 128
                   to lane3                         beats
save area          u_sram_0, 1   fakeram_256x128    records and header, bits
                                                    127:0 and 255:128
================== ============= ================== =============================

The save area holds record ``i`` at addresses ``2i`` (bits 255:0) and
``2i + 1`` (bits 511:256), and the header at address 255. The header's bits
6:0 hold the record count, bits 13:7 the index of the first live record, and
bits 29:14 the checkpoint as a resume point (valid, group x, group y, tile,
block). So 64 records and the header fit in 33,024 of the 65,536 bits.

Throughput
----------

Setup takes a triangle every two cycles, and the walker a group a cycle. The
interval target is stated for small triangles, each inside one block. Such a
triangle's box holds one block, so the walker sends one group in two cycles,
hierarchical Z accepts at most one tile, and the fine rasterizer spends one
cycle on it, for its block or for its end mark alone. Setup's two cycles then
set the interval. The workload test of the top-level testbench sends 1,024
such triangles at random places, one every two cycles while the sender holds
credits, and took them every 2.000 cycles at both sizes, in sign-off's bench
check at 8 pixels a cycle and in a Verilator build of the same test at 16.
On large triangles
nearly every block is full and the quad output sends one beat a cycle, which
gives a quad rate close to ``QUAD_LANES``. The quad-rate target is stated for
such triangles. The workload test measures it from the first beat to the last
on two triangles that together cover the 512 x 512 window and a third that
covers 59% of it. Triangles whose box is mostly empty fill fewer lanes.

Preemption and replay
---------------------

Checkpoint
^^^^^^^^^^

Quads leave in order and primitives retire in order, so the last acknowledged
beat ``L`` marks a single checkpoint. Let ``P`` be the oldest primitive that
has not retired once every acknowledge that counts has been applied. If ``P`` has sent a beat numbered ``L`` or earlier, the
checkpoint lies inside ``P``, just after the block of beat ``L``, and that
block's position (group, tile and block index) comes from the quad position
of any lane of the beat in the replay window. Otherwise the checkpoint is the
start of ``P``. For the first record of a restore, its start is the
checkpoint at which it was restored, so a second capture before it sends a
beat keeps that checkpoint and sends no block twice. Because a beat is exactly one block, the checkpoint always
falls on a block boundary, and no partly delivered block or quad needs
saving.

The requirements list edge records, walker cursors, in-progress tile
coverage, Z bounds and partly filled quads as the state to save. The save area
holds the edge records as they are. The walker cursor is the checkpoint
group, and the replay regenerates the walker's values exactly from the
record. The in-progress tile coverage is the checkpoint tile and block, and
the rest of that tile is rasterized again. A partly filled quad cannot occur,
because a beat is one block. Z bounds are not saved, for the reason given
under Restore.

Capture
^^^^^^^

``preempt_req`` and ``preempt_ack`` form a four-phase handshake. The
requester raises ``preempt_req``, holds it until it samples ``preempt_ack``
high, then lowers it, and the engine lowers ``preempt_ack`` after it samples
``preempt_req`` low.

Let ``T`` be the edge at which the port register first samples
``preempt_req`` high. The engine then does the following.

1. It accepts beats sampled up to edge ``T + 2``, because the sender launches
   nothing after the edge at which it samples ``preempt_req`` high. From
   ``T + 1`` until the credits of step 7, the sequencer holds ``prim_credit``
   at zero at its port register.
2. Setup drains into the store. From ``T + 1`` the walker, the hierarchical
   Z stage and the fine rasterizer stop and drop what they hold.
3. The quad output numbers no beat after edge ``T`` and completes the
   transfer of every beat that already has a number. The dispatcher keeps accepting beats until
   it samples ``preempt_ack`` high.
4. The hierarchical Z store is cleared (256 cycles), alongside the next step.
5. Once the beats sampled up to ``T + 2`` have left setup, the sequencer
   copies the record of every primitive then live, in ring order, to the save
   area, two cycles a record. The header's index of the first live record
   counts those that retire later. Credits freed by retires during the capture
   are not returned.
6. The ring pointers keep their positions, so the preempting context's first
   primitive takes the next slot. ``preempt_ack`` rises at edge ``Ta``, after the copy, the clear and the
   transfer of every numbered beat. The dispatcher sends no acknowledge
   after the edge at which it samples ``preempt_ack`` high, and drops every
   beat it has not acknowledged. Acknowledges sampled up to edge ``Ta + 2``
   still count, and they can retire more saved primitives.
7. The held acknowledge takes the last acknowledge that counts at
   ``Ta + 3`` and the retire head follows at ``Ta + 4``. At ``Ta + 5`` the
   sequencer finds the checkpoint, then writes the header last, sets the held
   acknowledge to the number of the last beat numbered, empties the replay window, frees
   every store entry and returns 64 credits one edge after the header. Reading
   the checkpoint earlier places it behind an acknowledge that still counts,
   and a quad is then sent twice.

The engine takes primitives again once step 7 has returned the credits,
while ``preempt_ack`` is still high, and lowers ``preempt_ack`` only after
step 7 and after it samples ``preempt_req`` low. The capture runs, and
``STATUS.capturing`` stays high, until ``preempt_ack`` falls. The walker and the
numbering start again when ``preempt_ack`` falls, so primitives accepted
before then wait in the store.

The header holds the number of saved records, the index of the first one that
is still live, and the checkpoint (inside or at the start, group, tile and
block). The save area holds 64 records of 512 bits and the header.

While the save area holds a context that has not been restored, or while a
restore runs, a new ``preempt_req`` stays pending with ``preempt_ack`` low.
``STATUS.saved`` shows this state. Because the sender stops at
``preempt_req``, such a request also stalls the preempting context until the
saved context is restored or discarded, so the requester must raise
``preempt_req`` only while ``STATUS.saved`` is low. Writing ``COMMAND.discard`` drops a saved
context. A reset also drops it.

The save area holds no Z bounds, which differs from the requirements, since
they list Z bounds among the state that the capture writes. The store is
cleared at every restore and the checkpoint tile goes to the fine rasterizer
without a depth test, so saved bounds would never be read. Writing them back
would also put a second source on a Z bank's write data, which is the worst
setup path. The cost is throughput, never a wrong image. After a restore the
resumed context has lost the rejections that its earlier bounds gave, until
its own tiles refill the store, and each tile that those bounds would have
rejected is rasterized and sent, to be discarded by the per-pixel depth test
downstream.

Restore
^^^^^^^

You order a restore by writing ``COMMAND.restore`` while the engine is idle
(``STATUS.busy`` low, which also means that no credit is on its way to
``prim_credit``) and the sender holds every credit. The sender drops its
credits at the edge at which the register port samples the write. A credit on
its way at a restore would reach the sender after it dropped its count, and
the sender would then hold more credits than free entries. The engine refuses
a restore while it is busy, while a capture or another restore runs, or while
it holds no saved context. The refusal and ``STATUS.capturing`` and
``STATUS.restoring`` come from the same decode of the sequencer's phase. A
refused restore sets ``ERROR.restore_refused`` and returns the dropped
credits. The input unit keeps the count of the sender's credits with which it
judges each beat, so when the order reaches it, two edges after the write is
sampled, that count is exactly the sender's dropped count. It returns the
count with the next grant, one edge after the refusal, unless a capture holds
the credits, since a capture returns 64. A restore

1. clears the hierarchical Z store,
2. reloads the N live records into store slots 0 to N - 1 and rebuilds the
   retire state with them, not done and with no beat sent,
3. sets the held acknowledge to the number of the last beat numbered, so
   replayed beats continue the numbering,
4. walks the first record from the checkpoint, and the others from their
   start,
5. returns 64 - N credits one edge after the reload and clears
   ``STATUS.saved``.

A restore does not wait for the Z clear to end. The walker fast-forwards to
the checkpoint while the clear runs, and holds its first sent group until the
clear ends, which ``STATUS.clearing`` shows. A capture that starts while that clear
still runs shares it, so its ``preempt_ack`` can come sooner than 256 cycles
after ``T``. Nothing of the restored context reached the store before the
clear ended, so the store is still clear for the preempting context.

At the checkpoint, the walker replays the walk of the first record without
sending groups up to the checkpoint group. In the checkpoint group it skips
the tiles before the checkpoint tile. The checkpoint tile goes to the fine
rasterizer without a depth test, and its blocks up to and including the
checkpoint block are not rasterized again. The hierarchical Z store is clear,
so no replayed tile is rejected by bounds that its own first pass wrote. The
save area holds no depth bounds, and the replay writes none for the
checkpoint tile, because that tile is not tested again. A missing update can
only cost rejections, never cause a wrong one. The fast-forward costs one
cycle for each group of the first record that comes before the checkpoint
group, so the first replayed beat leaves after the later of the clear and the
fast-forward. No requirement bounds the restore time. The bench prints
it as ``FIGURE restore_first_beat_cycles``, counted from the edge at which
the register port samples the ``COMMAND.restore`` write to the edge at which
the dispatcher samples the first replayed beat.

Clocking, reset and test
------------------------

There is one clock, ``clk``, and no asynchronous input other than the
reset, which is synchronous. ``rst_n`` is registered at the pin and spread by
two more pipelined stages. Its minimum asserted length is 8 cycles. While the
engine is in reset, every output but ``attr_out`` is low, ``reg_req`` is not acknowledged, and
``preempt_req`` is not answered. After ``rst_n`` rises, the engine leaves
reset three cycles later, clears the hierarchical Z store in 256 cycles and
then returns 64 credits. A register access that starts in the first cycle
after reset is held by its requester and is answered once the engine leaves
reset.

Reset drops every primitive, the saved context and every unacknowledged beat.
The pixel dispatcher shares the reset, so it drops every unacknowledged beat
and sends no acknowledge until it has accepted a beat after reset. Sequence
numbers start from 0.

Clock gates are ICG cells behind ``vrast_clock_gate``. Each gate's enable is
forced on while the reset is asserted, because the reset is synchronous.
Every flop is a scan flop in 16 chains. Scan shift is timed at 10 ns.
``scan_en`` reaches every unit that holds an assertion as its test enable, and
the assertions check nothing while it is high, because the shift loads the
registers through the open clock gates. They also check nothing from the
cycle in which ``rst_n`` is low until the reset reaches the units, so the state
that a shift leaves is never checked when ``rst_n`` falls no later than
``scan_en``. The assertions are not synthesized.
Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``, so it
is low outside scan shift, in reset too. The AND gates are spare cells wired
by ECO 1 on the routed layout, as the section Spare cells describes.

Clock gating
------------

Each SRAM, and each register bank that loads in a small share of the
workload's cycles, takes its clock through a gate of its own. The SRAM
Liberty charges clock energy on every edge, so even the replay window's
macros, enabled in 93% of the workload's cycles, gain from a gate. ``scan_en`` drives the test pin of every gate, so
every gated register shifts with its chain. The grain is one bank that loads
as a whole: a pipeline stage's values, one queue entry, or eight slots of the
retire table. A gate then drives 64 to 670 flops, a branch that the tree
builder balances with one to three levels of buffers, and the enable is a
signal that the unit already computes. A gate for each retire slot would
drive only 32 flops, with 56 more gates and their enables, for less than
0.2 mW more.

==================== ================================ =================================== ===================================
unit                 gate                             enable                              clocks
==================== ================================ =================================== ===================================
setup                ``u_gate1``                      a beat arrives                      stage 1 values
setup                ``u_gate_operand``               a beat arrives, or stage 1 holds    multiplier operands
                                                      a triangle
setup                ``u_gate2``, ``u_gate3``,        stage 1, 2 or 3 holds a triangle    stage 2, stage 3 and the record
                     ``u_gate4``
primitive store      ``u_walk_gate``                  a record bypasses the macros or     record and slot offered to the
                                                      is read from them                   walker
walker               ``u_cursor_gate``                a record is taken, or the cursor    cursor, box, saved values and the
                                                      moves before the last group         group register
hierarchical Z       ``u_s7_gate``                    a group is taken                    stage 7 values
hierarchical Z       ``u_s8_gate``                    stage 7 holds a group               stage 8 group
hierarchical Z       ``u_tiles_gate``                 a group is kept for the queue       tile bus station
hierarchical Z bank  ``u_forward_gate``               the bank tests a tile               forwarded word
fine rasterizer      ``g_entry[i].u_gate``            entry ``i`` is written, or is the   queue entry ``i``
                                                      head and keeps tiles
fine rasterizer      ``u_tile_gate``                  a tile is taken                     tile stage values
quad output          ``g_slot_group[g].u_gate``       a beat of a slot from ``8g`` to     first and last sequence numbers of
                                                      ``8g + 7`` is numbered              those eight slots
sequencer            ``u_copy_gate``                  a record arrives from the store     copied record
sequencer            ``u_reload_gate``                a word arrives from the save area   reloaded words
each SRAM wrapper    ``u_clock_gate``                 the macro's chip enable             the macro
==================== ================================ =================================== ===================================

A gate opens in the cycles in which its bank loads. Most banks load whole
whenever their gate is open. A queue entry, a slot group and the reloaded
words keep a load condition behind their gate, since an entry's tile mask
alone, one slot of eight, or one of the two words may load. While the reset is asserted the gates are open, and the gated data registers
load values that nothing reads before they are written again.

The primitive input's port register, the attribute feedthrough, the pixel
stage, the window station, the skid register, the east port register and the
register port keep their clock. The port register's only enable is the
``prim_valid`` pin, and the integration notes give the cluster its budgets
against the port registers' clock. The skid register loads in every cycle in
which it is empty, and an enable for only the cycles that catch a beat would
need the ``quad_ready`` pin, which would put a clock gate's check on that
port's budget. The attribute
feedthrough has no valid, and the others load in about 90% of the
workload's cycles or hold less than 0.1 mW.

Each SRAM's gate stands beside its macro's clock pin and drives it directly.
The layout first hangs the gate on the register tree two levels above the
nearest ungated register leaf, since the gate takes about as long as two tree
levels into the pin. It then times the tree and moves the gate one level up
or down that leaf's chain of nets while the macro lies more than 20 ps from
the mean arrival of the registers that launch into it and capture from it.
The nearest leaf of a macro can sit a level deeper than its neighbours', and
without this step a Z bank's macros came 43 ps after their registers. The
allowance is 20 ps rather than half a level because a gate that moves up
loads a net higher in the tree, which delays the other gates on it. The gates
are ICGx3 cells of the LVT library, like the rest of the tree.

The tree builder pads a branch that it finds early with buffers of fanout one
placed side by side, and after routing the west port registers, so padded,
came 30 to 36 ps after the registers' mean and set the insertion delay. Once
the SRAM gates are balanced, the layout therefore removes a padding buffer,
one that stands within 10 um of its driver and of its load, above the branch
whose registers are latest on average, and repeats this while a branch lies
more than 15 ps after the mean of all registers. On route_14 no padded
branch lay that late, so it removed none. On route_13 it removed one buffer
above 370 west port registers, 29.9 ps late by the placement's estimate.

Floorplan
---------

The block is a 6:1 rectangle whose long north and south edges face the shader
rows. Its outline was frozen at RTL freeze and is given to the flow as fixed
values.

=========== ======================= ===================
item        size (um)               area (um2)
=========== ======================= ===================
die         539.460 x 89.910        48,503
core        537.300 x 87.750        47,148
=========== ======================= ===================

The core lies 1.08 um inside the die on every side and holds 325 rows of
0.27 um. The outline comes from the 52% rule. At RTL freeze the scan netlist's
standard cells took 11,172 um2, the taps 223 um2 and the macros 12,984 um2.
The smallest 6:1 die whose core holds them at 52% with a whole number of rows
is the one above, and with its rows rounded up the core is 51.7% full. The
flow's floorplan step still reports that arithmetic for the current netlist,
but it no longer changes the outline. The floorplan check fails when the
outline, the number of pins on each edge or the orientation of a macro
differs from the frozen one. Macros stand in data-flow order, west to east: the save area at
the west end, then the store, the four Z banks and, at the east end, the
replay window in two stacked pairs. The store, the Z banks and the replay
window stand against the south core edge. The two save-area macros stand
upright, 8 um from the west core edge, centred in the core's height, with
their pins facing a shared channel. They are 84 um tall, so the core must
stay at least 84.3 um tall, which the 52% rule gives while the standard cells
take more than about 9,500 um2. The section West end below gives the routing
over them. Facing pin edges keep channels of at least 8 um, and
neighbouring macros keep a gap of 0.5 um. West and east pins alternate between M4 and
M6, north pins are on M5, and the south edge has none. Signals route on M1 to
M7, and M8 and M9 carry power only.

The clock enters at the middle of the north edge. The tree is a spine along
the strip with balanced branches, its insertion delay at most 300 ps at the
slow corner, and every port register within 5% of the period of the mean
arrival. Each SRAM clock pin is driven by the macro's clock gate, which
stands beside the pin and hangs on the register tree as the section Clock
gating describes.

West end
^^^^^^^^

The save area stands between the west pins and the logic. Every west pin has
one register, and all 392 of them stand in the west column, 8 um wide, which
starts 2 um east of the save area (53.1 to 61.1 um). The column holds the
registers of ``prim_valid`` and ``prim_data``, the ``prim_credit`` register
and the first attribute stage, so each register stands 53 to 61 um from its
pin. Only the pins' own nets cross the save area, and the port budgets of the
interface guide include that wire. The flow holds these registers in the
placement region ``west_ports``, and the floorplan check takes the column
from that region. The region is inclusive, and a buffer that a repair step
puts on a port register's net joins the register's group, so on route_14 the
column also holds 577 hold buffers and 132 repair buffers. The check fails when the region is missing or does not
cover exactly this column over the core's height, or when any part of a west
port register's cell box lies outside the region by more than 5 nm, the
rounding of global placement. The column west of the save area, 6 um of
rows, holds no port register. Placed there, the primitive input's
registers missed setup into the first setup stage by 20.9 ps at global
routing (run west_inside), since every path from them to setup then crosses
the save area.

Over the macros M1 to M4 are obstructed, M7 runs north to south, and M8 and
M9 carry power, so a net that crosses a macro does so on M6. The M6 power
pairs take 192 of the 1,309 tracks over a save-area macro, and the global
router keeps no reserve on M6. The nets of both save-area macros leave their
shared channel eastward across the eastern macro, beside the nets of the west
pins, which cross both. The table gives the M6 demand of route_10 at global
routing, in the worst gcell column over each macro, as ``make m6-crossing``
measures it from the route guides.

================== ========== ============= ============= ===========
macro              M6 tracks  usable tracks worst demand  share
================== ========== ============= ============= ===========
save area, west    1,309      1,117         512           46%
save area, east    1,309      1,117         838           75%
store, west        730        622           425           68%
store, east        730        622           535           86%
================== ========== ============= ============= ===========

The eastern save-area macro stays facing the channel. Turned to face east
(run west_both) it takes 69 to 128 tracks more off its M6 crossing, but it
needs the store moved 2.7 um east to keep an 8 um channel in front of its
pins, and it overflowed the first global route at the save area's north-west
corner. Row C-5 of the design review and the run record "West end of the
strip" give the figures.

Power grid
----------

The grid is a mesh from the M1 and M2 rails up to M9. M8 and M9 carry power
only, and the M9 straps are the block's supply pins, where the cluster grid
lands on bumps. The table gives each layer's shapes. Offsets are from the
die's south-west corner to the centre of the first strap of each net. The
pitch is the distance between two straps of the same net.

======= =========== ========= =========== =============== ===============
layer   direction   width     pitch       first VDD       first VSS
======= =========== ========= =========== =============== ===============
M1, M2  along rows  0.018     0.54        every other row every other row
M5      north-south 0.216     5.4         x 4.31          x 3.78
M6      east-west   0.288     5.4         y 3.84          y 3.45
M7      north-south 0.544     6.0         x 7.61          x 4.61
M8      east-west   1.600     10.8        y 11.75         y 6.35
M9      north-south 1.600     6.0         x 7.08          x 4.08
======= =========== ========= =========== =============== ===============

The M5 straps stop at the macros' edges, and over the macros they cross and
connect the macros' M4 supply pins, so their pitch varies a little around
the macros.
The M6 straps of the two nets run in pairs 0.384 um apart, so that the long
east-west buses keep the tracks between the pairs. The climb from M6 to M9
goes through narrow M7 straps under the M9 straps. A direct stack from M6 to
M9 would leave M7 pads as wide as an M9 strap, which breaks the M7 width rule
(M7.W.2, 640 nm), and stacks from M5 to M8 would leave M6 pads in the gaps
where the buses run. Each M8 strap lies in the gap between two M6 pairs,
because the grid generator drops a via stack that would pass a strap of the
other net. The cuts from M6 to M9 are spaced wider than the default via arrays
to meet the V6 and V8 spacing rules.

The IR analysis feeds the grid only at the cluster's bump sites, on each M9
strap at y 20 um and y 70 um, 50 um apart along the strap. It runs at the
slow corner (0.63 V) with the bench's workload and the macro powers of the
requirements. The grid was sized at release 1.0's total power of 121 mW, of
which the macros drew 96 mW, so the block drew 192 mA, or 4.0 nA/um2 over the
die. Release 1.1 draws 77.7 mW, so the grid now has more margin.

The M9 pitch follows from that current and the limit. A strap of pitch ``p``
carries ``J p`` per um of its length, where ``J`` is the current density, and
its worst point lies 25 um from the nearest bump. With the strap's resistance
``r`` of 0.25 ohm/um (0.4 ohm a square over 1.6 um), the drop there is
``J p r a^2 / 2`` with ``a`` = 25 um, that is 0.31 mV per um of pitch. At the
pitch of 6 um this is 1.9 mV, or 0.3% of the supply, which leaves most of the
block's share for the lower layers and the macro feeds. A pitch of 10 um would
take half of a 1.5% share on M9 alone.

=================== =========== =========== ==========================
rail                worst drop  share       left for the cluster grid
=================== =========== =========== ==========================
VDD                 7.7 mV      1.23%       1.77%
VSS                 10.3 mV     1.64%       1.36%
=================== =========== =========== ==========================

The figures come from the sign-off run of route_09, at the release 1.1
power of 78.1 mW. The worst points lie at the supply pins of
the replay window's macros, where the M4 pins of each macro are fed through
the M5 straps that cross them. The drops of the block and of the cluster grid
add, so the cluster grid must keep its own drop to the bump below 1.36% of the
supply, the share that the worse rail leaves.

Spare cells
-----------

The layout carries spare cells, so that a fix after tape-out can be made on
the metal and via layers alone, without new base-layer masks for the twelve
copies of the block on the die. The cells stand in clusters, which the flow
places right after global placement, once the scan chains are stitched, so
that no chain takes a spare.

Each cluster holds what a small ECO usually needs. Inverters and buffers
mend a polarity or a load, two-input gates gate or combine a signal, the
AOI and OAI gates fold a small cone into one cell, the AO22 with an inverter
on its select is a multiplexer, and the flops add a stage. The gates are RVT
for their low leakage, and the flops are LVT like every other flop.

====== ===================== ===== =======================
kind   cell                  count inputs tied
====== ===================== ===== =======================
inv    INVx2                 2     2
buf    BUFx2                 2     2
nand2  NAND2x1               2     4
nor2   NOR2x1                2     4
and2   AND2x2                2     4
or2    OR2x2                 1     2
aoi21  AOI21x1               1     3
oai21  OAI21x1               1     3
aoi22  AOI22x1               1     4
oai22  OAI22x1               1     4
ao22   AO22x1                1     4
xor2   XOR2x1                1     2
dff    DFFHQNx1 (LVT)        2     4 (data and clock)
tie    TIELOx1               1     none
====== ===================== ===== =======================

A cluster is 4.32 um wide on two rows and takes 2.33 um2. Its cells are
named ``spare_CLUSTER_KIND_INDEX`` and its tie cell ``spare_CLUSTER_tie``,
which drives the net ``spare_CLUSTER_low``. Every input of the cluster,
the flops' clock pins included, is on that net, and every output is open.
The spares and their tie nets are ``dont_touch`` and the spares are fixed,
so no repair or placement step resizes, moves or removes them. An ECO finds its spares by query, by cell, by the
``spare_`` prefix and by inputs that are still tied.

Placement
^^^^^^^^^

Every standard cell should have a cluster of each kind within about 40 um,
so that an ECO's new wires stay as short as the block's ordinary nets. The
step puts a grid point every 25 um along three bands at 17%, 50% and 83% of
the core's height, which leaves no point of the core more than 20 um from a
grid point. A grid point over a macro moves to the nearest two free rows
that keep 2 um clear of the ends of every channel blockage, and a point
within 8 um of a cluster already placed is dropped. A cluster stands on the
sites of its two rows, clear of their tap cells, and where a tap is in the
way it moves along the rows to the nearest start beside the tap. Both rows
are filled within the cluster's width, widest cells first. Before the grid, the
step puts clusters beside each end's port registers, on the three bands of
the west and east station columns, and one every 12 um along the north
edge's pins, where the scan outputs and the register interface leave, so
that test and control fixes find their spares next to the pins.

The flow settings give the number of clusters (``SPARE_CLUSTERS``), and the
step fails when it places another number. The base layout route_14 of
release 1.5 has the clusters below, shown in the map, where the eight red
clusters hold the spares that ECO 1 uses. They stand where they stood on
route_13, where ECO 1 used one more cluster of the grid.

=================================== =========================
item                                value
=================================== =========================
clusters at the grid                46
clusters by the west port registers 2
clusters by the east port registers 3
clusters along the north pins       6
clusters in all                     57, 37 in the north half
spare cells                         1,140
spare area                          133.0 um2, 1.05% of the
                                    12,605 um2 of standard cells
farthest cell in open rows          22.0 um from a cluster
farthest cell between macros        49.1 um from a cluster
=================================== =========================

The three clusters of the east port registers stand in the east column.
The west column's south band lies between the save area and the store, so
its candidate moves north to the same place as the middle band's, and the
column has two clusters. Its southmost port register lies 49.1 um from a
cluster, inside the 55 um that the check allows between macros. Distances
are straight lines between the centres of a cell and of a cluster, while an
ECO's wires run along x and y.

.. figure:: ../runs/release_1_5_spares.png

   Spare-cell clusters of release 1.5, each marked by a dot. The red ones
   hold the AND2 cells that ECO 1 wired to ``scan_out``.

No cluster stands in a macro channel or in the 2 um gap between the save
area and the store, since those rows are kept for the macro pins' buffers.
Cells there lie up to 51 um from a cluster, and the floorplan check allows
55 um for them and 40 um for every other cell. The check also counts the
clusters against ``SPARE_CLUSTERS``, requires every cluster to hold each kind
in the table above and the same cells as the first one, and requires clusters
in the north half, at the north pins and by each end's port registers.

Spare flops and the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spare flops' clock pins are tied low, like their data pins, and are not
on the clock tree. The tree builder refuses a ``dont_touch`` flop on a clock
net, and a spare flop without ``dont_touch`` could be resized by the repair
steps. On the tree, the 114 spare flops would also add sinks all
along the strip, with their clock power and skew, to a tree whose insertion
delay stands close to its limit, for flops that may never be used. An ECO
that uses a spare flop moves its clock pin from the tie net onto the nearest
leaf net of the tree that is not behind a clock gate, on metal. Of the 448
leaf nets of route_14, 331 lie behind one of the 49 gates, and a flop on one
of those sees edges only while that gate is open. Use a gated leaf only where the new
flop loads under that gate's enable anyway, and name the gate in the ECO's
record. That adds a sink to the tree, so the ECO's
clock-tree comparison must list the flop.

Metal-only ECOs
^^^^^^^^^^^^^^^

An ECO runs as a script on the routed base layout. It finds free spares by
query, moves pins between nets and routes only the touched nets again, and
it adds, removes, moves and resizes no cell. Its own sign-off configuration
holds the base layers, the placement, the clock tree, the pins, their order
and the outline to the base's final layout.

ECO 1 is the first. It pairs each scan output with a free spare AND2 of its
own so that the longest distance from an output's port buffer to its gate is
the smallest possible, puts the gate between the chain's last flop and that
buffer, and reads ``scan_en`` from the nearest net of its buffer tree. On
route_14 it uses 16 AND2 cells of eight clusters, the farthest 29.3 um from
its port buffer, and routes 48 nets again. No other net's wires change, so
sign-off counts 48 nets whose wires changed.

Counting
^^^^^^^^

Spare cells are counted apart from the design's cells in every figure of
the project. Synthesis never sees them. The floorplan check's utilization,
the SLVT share and the power breakdown report them on a line of their own.
Sign-off's own totals, such as its power and cell counts, include them.
