Vandalia-RAST bus plan
======================

Vandalia-RAST is a strip 539.5 um long from west to east and 89.9 um tall.
Primitives enter at the west edge, quads and the attribute bus leave at the
east edge, and the SRAM macros stand along the south edge in data-flow order.
Several buses therefore run a long way along the strip, over rows that the
macros leave narrow. A bus that runs more than a quarter of the strip
(134.9 um) is given stations, and this plan gives for each such bus its
width, its stations, the layers of its routed wires, and the delay of every
routed segment between two stations, taken from extracted parasitics and
compared with the 943 ps period.

The bus figures in this plan come from route_09, the final layout of
release 1.1, and ``make bus-report`` regenerates their report from the final
layout. They were taken from the final layout of commit c7228c4 after the ECO
stage. The layout route_09 keeps the outline, the pins and their order, the
macros with their orientations, the station columns and the RTL of route_08
(commit fd0eb8c). It changes only the clock tree. Each SRAM's clock gate is
moved along its register leaf's chain of clock nets until the macro lies
within the specification's allowance of the mean clock arrival of the
registers that launch into it and capture from it (Clock gating). The gates
of Z bank 0 and of the store moved up one level each. Repair and routing
after the clock tree changed with them, so every segment figure differs a
little from route_08. The layout route_08 kept the outline, the pins, the
macros and the station columns of route_07 (commit 012f4bb), the layout of
release 1.0, and added the clock gates that the specification describes
(Clock gating). The layout route_07 in turn kept the floorplan, the stations
and the RTL of route_06 (commit 7b1f980) and added the flow's timing repair
at global routing. The shift figures were measured on route_09 by
``make shift-timing``.

The figures of the west end come from route_10, the final layout after the
ECO stage of the flow that holds the primitive input's port registers in the
west column. It keeps route_09's outline, pins, macros, RTL and every other
column, and it holds the spare-cell clusters of spares_01. These are the west column, the save-area bus and the primitive
input, and each of their tables names route_10. The table of buses below
gives both layouts, and every other table still gives route_09.

Buses and their spans
---------------------

The table lists the buses that the architecture names, and two more (the
primitive input and the quad bus) that were measured to check their span.
Edges are counted as in the specification (Pipeline and latency). The span is
the distance between the mean x positions of the first and the last station,
pins included. The worst slack is the least setup slack of any segment of
the bus at the slow corner. Span and worst slack are given for route_09, and
the last column gives the worst slack of route_10.

============================= ================= ========= ========== ============ ============
bus                           width (bits)      stations  span (um)  worst slack  route_10
============================= ================= ========= ========== ============ ============
attribute pipe                128               4 + pins  539.4      +155.3 ps    +217.8 ps
tile bus                      398, then 319     5         155.2      +23.9 ps     +36.0 ps
record bus                    401               4         78.2       +188.2 ps    +197.9 ps
acknowledge-to-credit return  17, then 7        5 + pins  539.4      +74.2 ps     +90.8 ps
save-area bus                 256               6         396.0      +77.9 ps     +81.6 ps
register distribution         3 out, 30 back    7 + pins  84.8       +169.8 ps    +184.8 ps
primitive input               257               2 + pins  99.4       +33.6 ps     +42.7 ps
quad bus                      257               4 + pins  73.7       +253.5 ps    +191.9 ps
============================= ================= ========= ========== ============ ============

The record bus, the register distribution, the primitive input and the quad
bus stay under a quarter of the strip between their station means. Single
members reach further, as the sections below show. The worst setup slack of
the whole layout in the same session is +21.5 ps. That is less than the
slack of any bus segment, so on route_09 the worst path of the layout lies
outside the buses of this plan. The least slack of a bus segment is
+23.9 ps, on the tile bus from the Z read to the Z test. On route_10 the
whole layout keeps +29.2 ps and the least bus segment +36.0 ps, on the tile
bus from the walker to the Z read. On route_08 the
flow's ECO stage ended its worst setup path inside edge setup, at
``u_setup.s3_product_x1``.

Station columns
^^^^^^^^^^^^^^^

The flow holds the attribute stages, the credit register and the port
registers of the east edge in columns that run the full height of the core.
A column keeps its registers inside it but does not keep other cells out,
and repair and clock buffers are placed freely. The west column stands just
east of the save area and the east column just east of the replay window,
both clear of the macros' 2 um halo. The column bounds and register counts
below are those that the flow printed when it placed route_10. They are the
same as on route_07 to route_09, except that the west column now also holds
the primitive input's 257 port registers.

================== ======================================================= ========== ================
column             registers                                               count      x (um)
================== ======================================================= ========== ================
west column        ``u_attr_pipe.stage1``, ``u_prim_in.prim_credit``,      392        53.1 to 61.1
                   ``u_prim_in.port_valid``, ``port_data``
attribute stage 2  ``u_attr_pipe.stage2``                                  128        176.2 to 184.2
attribute stage 3  ``u_attr_pipe.stage3``                                  128        355.3 to 363.3
east column        ``u_quad_out.quad_data``, ``quad_valid``,               402        522.5 to 538.4
                   ``ack_port_*``, ``u_attr_pipe.stage4``
================== ======================================================= ========== ================

The west column holds one register for each of the 392 west pins, 53 to
61 um from its pin, so only the pins' own nets cross the save area. Up to
route_09 the primitive input's port registers were not held. They spread
from the west edge to 148.5 um, and those west of the save area added M6
crossings over it. The column west of the save area holds none, because
there the primitive input missed setup into the first setup stage by
20.9 ps at global routing (run west_inside). The specification's section
West end gives the M6 demand over the save area.

Reading the tables
^^^^^^^^^^^^^^^^^^

A station is a group of registers, macros or pins, found by its instance
names. Its x position is the mean over its members, with the least and the
greatest in brackets. A flop stands at its centre, a macro at the mean of its
signal pins (which lie along one edge), and a pin at its place on the die
edge.

For each segment, every data pin of the next station gets its worst setup
path from the station before, at the slow corner. The delay of the worst of
these runs from the launching clock edge at the register or macro, or from
the pin where the segment starts at a port, to the capturing pin. It
includes the clock-to-output delay and any logic on the way. The share is
that delay as a part of the 943 ps period. The slack includes the clock
skew, the uncertainty and the setup time, and at a port the port's budget.
Wire and repeaters split off the part of the worst path's delay that lies in
net delays and in buffers and inverters. The layers give each metal's share
of the routed length of every net on the paths that were timed, listed down
to 10%.

A segment that starts or ends at an SRAM rests on the macro's typical-only
Liberty view, so its figures are estimates. The tables mark these segments.

Attribute pipe
--------------

The attribute pipe carries ``attr_in`` to ``attr_out`` through four flop
stages, with no reset and no enable. As the specification places them, the
first stage stands just east of the save area, the second and third at a
third and two thirds of the strip, and the fourth at the east edge. On
route_08 and route_09 every stage lies inside its column. Each segment
between two stages is a chain of repeaters, mostly on M4 and M6, and takes at
most about half the period.

============== ===== ========================== ======= ==========================
station        edge  registers                  members x (um)
============== ===== ========================== ======= ==========================
west pins            ``attr_in``                128     0.0
stage 1        0     ``u_attr_pipe.stage1``     128     57.4 (53.9 to 60.4)
stage 2        1     ``u_attr_pipe.stage2``     128     180.3 (176.9 to 183.5)
stage 3        2     ``u_attr_pipe.stage3``     128     360.3 (356.0 to 362.6)
stage 4        3     ``u_attr_pipe.stage4``     128     525.8 (523.2 to 528.0)
east pins      4     ``attr_out``               128     539.4
============== ===== ========================== ======= ==========================

=================== ========== ====== ========== =============== ======================================
segment (route_09)  delay (ps) share  slack (ps) wire, repeaters layers
=================== ========== ====== ========== =============== ======================================
west pins, stage 1  306.5      33%    +155.3     37.5, 269.1     M4 26%, M2 21%, M6 21%, M5 18%, M3 11%
stage 1, stage 2    384.9      41%    +448.7     15.2, 246.8     M6 45%, M4 41%
stage 2, stage 3    433.5      46%    +394.2     30.2, 284.9     M4 63%, M6 24%, M2 10%
stage 3, stage 4    358.6      38%    +493.2     18.8, 228.0     M4 55%, M6 29%, M2 13%
stage 4, east pins  156.7      17%    +333.9     3.2, 73.1       M4 53%, M6 25%, M3 11%, M2 10%
=================== ========== ====== ========== =============== ======================================

The slack of the first segment is measured against the 420 ps input budget
of ``attr_in``, and that of the last against the output budget of
``attr_out``.

Tile bus
--------

The tile bus carries one 2x2 group of tiles from the walker through the four
Z banks to the tile queue. From the walker it is a ``group_t`` of 398 bits,
and from the Z test on a ``tile_group_t`` of 319 bits. Synthesis removes the
bits that never change, so fewer flops stand at each station.

============== ===== ============================================== ======= ==========================
station        edge  registers                                      members x (um)
============== ===== ============================================== ======= ==========================
walker         6     ``u_walker.group``                             383     176.0 (146.0 to 272.7)
Z read         7     ``u_hiz.s7_*``, the eight Z bank macros        434     221.0 (174.9 to 369.8)
Z test         8     ``u_hiz.s8_group``, ``u_hiz.u_bank*.           556     262.2 (184.9 to 373.3)
                     forward_word``
tile station   9     ``u_hiz.tiles``                                300     286.3 (206.1 to 377.0)
tile queue     10    ``u_fine.g_entry[i].entry``, ``u_fine.tile_*`` 2,891   331.2 (275.6 to 461.1)
============== ===== ============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_09)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
walker, Z read (estimate)      846.3      90%    +27.4      7.6, 141.0      M4 42%, M6 29%, M3 12%, M2 11%
Z read, Z test (estimate)      835.7      89%    +23.9      8.1, 30.2       M4 35%, M6 26%, M3 17%, M2 14%
Z test, tile station           358.9      38%    +508.6     3.5, 186.5      M4 50%, M2 25%, M3 19%
tile station, tile queue       801.4      85%    +64.4      19.1, 127.1     M4 30%, M3 25%, M6 20%, M2 13%
============================== ========== ====== ========== =============== ======================================

The first two segments hold the tile classification and the Z test. They are
mostly logic and keep the least slack of the bus. The worst path of the
second runs from ``u_hiz.s7_group`` to ``u_hiz.s8_group``. On route_07 and
route_08 the first kept the least slack of every bus. On route_09 the second
keeps the least, and the first keeps the second least.

Record bus
----------

The record bus carries a 401-bit primitive record from setup into the
primitive store and, on the bypass, straight to the walker's offer register.
A record read from the store takes the same offer register. The store's two
macros face each other across a channel, so their pins lie at 90.3 and
101.8 um.

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
setup          4     ``u_setup.record``                              401     119.9 (76.2 to 146.1)
store          5     ``u_prim_store.u_sram_0``, ``u_sram_1``         2       96.0 (90.3 to 101.8)
offer          5     ``u_prim_store.walk_record``                    381     152.9 (121.0 to 253.5)
walker         6     ``u_walker.group``, ``saved_*``, ``box_*``,     559     174.3 (145.7 to 272.7)
                     ``start_*``
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_09)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
setup, store (estimate)        437.0      46%    +407.4     17.9, 214.9     M5 30%, M6 24%, M4 17%, M3 15%
setup, offer                   365.0      39%    +477.7     13.3, 163.0     M4 33%, M6 28%, M5 17%, M3 10%
store, offer (estimate)        451.6      48%    +388.4     47.3, 83.4      M6 28%, M4 22%, M5 22%, M3 13%
offer, walker                  677.8      72%    +188.2     10.3, 177.0     M4 48%, M2 15%, M3 14%, M5 12%, M6 10%
============================== ========== ====== ========== =============== ======================================

Acknowledge-to-credit return
----------------------------

The acknowledge return takes ``ack_valid`` and ``ack_seq`` at the east edge,
compares the held acknowledge with every retire-queue entry, counts the
retiring prefix at the middle station, updates the free count in the store
and registers ``prim_credit`` for the west edge. Its five register stages
give the 5 cycles of the specification, one under the bound of 6.

The acknowledge port registers stand in the east column. The credit register
stands in the west column with the first attribute stage, as the
specification places it. On route_07 the longest hop ran from the free count
to the credit register. On route_08 and route_09 the middle station lies east
of the strip's middle and the free count west of it, so the longest hop,
about 188 um, runs from the middle station to the free count. On route_09 it
takes 55% of the period, most of it in repeaters. The compare, which is
mostly logic, keeps the least slack of the return.

============== ===== ================================================= ======= ==========================
station        edge  registers                                         members x (um)
============== ===== ================================================= ======= ==========================
east pins            ``ack_valid``, ``ack_seq``                        17      539.4
ack port       0     ``u_quad_out.ack_port_valid``, ``ack_port_seq``   17      523.3 (523.3 to 524.2)
compare        1     ``u_quad_out.held``, ``u_quad_out.compare``       80      424.9 (404.7 to 498.4)
middle         2     ``u_quad_out.retire_count``                       7       381.0 (336.5 to 395.0)
free count     3     ``u_prim_store.credit_grant``                     7       193.4 (156.5 to 227.7)
credit port    4     ``u_prim_in.prim_credit``                         7       54.2 (54.0 to 54.2)
west pins            ``prim_credit``                                   7       0.0
============== ===== ================================================= ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_09)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
east pins, ack port            205.0      22%    +187.2     16.2, 188.8     M6 51%, M5 19%, M4 12%, M7 10%
ack port, compare              788.3      84%    +74.2      25.1, 198.1     M3 32%, M4 27%, M6 20%, M2 13%
compare, middle                703.8      75%    +178.4     4.5, 76.4       M2 32%, M4 32%, M6 19%, M3 16%
middle, free count             523.0      55%    +326.1     36.5, 316.3     M4 54%, M6 27%
free count, credit port        413.7      44%    +442.8     31.9, 215.3     M6 37%, M2 19%, M4 17%, M5 12%
credit port, west pins         266.8      28%    +251.3     6.1, 202.2      M4 44%, M6 40%
============================== ========== ====== ========== =============== ======================================

Save-area bus
-------------

The save-area bus joins the sequencer in the middle of the strip to the save
area at the west end. During a capture a record is read from the store into
``u_ctx.copy_record`` and written to the save area in two 256-bit words, and
the header is written last from the checkpoint that the quad output finds.
During a restore the words are read into ``u_ctx.low_word`` and
``u_ctx.high_word`` and written back to the store. The bus has no latency
bound. The save-area macros face each other across a channel with their pins
at 25.8 and 34.4 um.

The record words pass through ``u_ctx.copy_record``, whose flops lie near the
west end. The sequencer's registers drive the macros' address, enable and
write data, and ``u_quad_out.head`` drives the header, with no station beside
the macros. Each of these crosses to the save area in one cycle. The tables
give route_10.

============== ===== =========================================================== ======= ==========================
station        edge  registers                                                   members x (um)
============== ===== =========================================================== ======= ==========================
store                ``u_prim_store.u_sram_0``, ``u_sram_1``                     2       96.0 (90.3 to 101.8)
copy                 ``u_ctx.copy_record``                                       401     95.8 (1.9 to 150.3)
sequencer            ``u_ctx`` write and read indices, addresses, phase and      52      197.0 (145.5 to 282.4)
                     slots
checkpoint           the replay window macros and the retire table registers     2,194   429.7 (155.7 to 503.8)
                     of ``u_quad_out``, with the sequence numbers in
                     ``u_quad_out.g_slot_group[g]``
save area            ``u_ctx.u_sram_0``, ``u_sram_1``                            2       30.1 (25.8 to 34.4)
reload               ``u_ctx.low_word``, ``u_ctx.high_word``                     401     87.4 (1.9 to 147.1)
============== ===== =========================================================== ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment (route_10)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
store, copy (estimate)             324.7      34%    +540.7     84.9, 0.0       M5 32%, M6 22%, M3 17%, M4 15%
copy, save area (estimate)         499.2      53%    +335.3     26.2, 225.1     M6 42%, M4 18%, M5 18%
sequencer, save area (estimate)    676.4      72%    +158.5     78.4, 335.8     M6 47%, M5 18%, M4 15%
sequencer, store (estimate)        683.2      72%    +159.5     41.4, 170.1     M6 66%, M4 13%
checkpoint, save area (estimate)   760.3      81%    +81.6      63.1, 203.9     M6 62%, M7 15%
save area, reload (estimate)       415.7      44%    +464.9     57.6, 69.0      M6 48%, M5 25%, M4 15%
reload, store (estimate)           594.3      63%    +243.8     32.5, 283.9     M6 37%, M5 23%, M3 13%, M4 13%
================================== ========== ====== ========== =============== ======================================

The header segment keeps the least slack of the bus. Its worst path runs in
one cycle from ``u_quad_out.head`` in the quad output to the write data of
``u_ctx.u_sram_0`` at the west end. The same segments kept +77.9 ps (header)
and +111.6 ps (sequencer) on route_09, and +50.7 and +140.6 ps on spares_01.

The bus has no station beside the macros, and none is planned. The header
segment keeps 81.6 ps, 8.7% of the period, and it kept +24.6 to +60.4 ps at
global routing over five placer seeds of the held registers (run record "West
end of the strip"), so it met setup in every layout measured. The least slack
of any bus segment of route_10 is +36.0 ps, on the tile bus. A station would
cost a cycle for each copy word and reload read and a change of the frozen
RTL. Row RC-7 of the design review records the decision. Sign-off's slack
check passed on route_10 in both modes at every corner, so these segments also
meet hold.

The checkpoint station holds 2,194 members on route_08 and route_09 against
1,170 on route_07. On route_07 its pattern took the first sequence numbers
(``u_quad_out.first_seq``) but not the last ones. Since route_08 it takes the
whole slot groups (``u_quad_out.g_slot_group[g]``), which hold both, so the
station gains the 1,024 flops of the last sequence numbers. The worst path of
the header segment still starts at ``u_quad_out.head``.

Register distribution
---------------------

The register distribution takes the port's request to the control bits and
commands, carries ``CONTROL.depth_greater`` to the Z test of all four banks
and the commands to the sequencer, and brings the status and event bits of
every unit back to the register block for reading. It is pipelined and has no
latency bound. The register block and its pins stand together at the middle
of the north edge, so the distance lies in the fan-out to the Z banks and in
the event sources, which are spread over most of the strip.

============== ===== ============================================================ ======= ==========================
station        edge  registers                                                    members x (um)
============== ===== ============================================================ ======= ==========================
north pins           ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``      50      273.2 (261.1 to 285.1)
request        0     ``u_regs.request*``                                          21      269.0 (265.1 to 279.5)
control        1     ``depth_greater``, ``restore_command``, ``discard_command``  3       274.5 (273.8 to 275.1)
Z banks              the Z bank macros, ``forward_word``, ``u_hiz.s8_group``,     567     262.0 (176.4 to 373.3)
                     ``u_hiz.tiles_rejected``
sequencer            ``u_ctx`` phase, saved state and restore registers           35      247.3 (201.1 to 313.1)
sources              status and event registers of setup, input, store, Z,        58      210.8 (54.0 to 437.5)
                     quad output and sequencer
samples              ``u_regs`` status, count and event samples                   30      290.5 (274.2 to 297.9)
read-out             ``u_regs.reg_ack``, ``u_regs.reg_rdata``                     33      295.6 (281.4 to 303.8)
north pins           ``reg_ack``, ``reg_rdata``                                   33      293.2 (285.6 to 300.9)
============== ===== ============================================================ ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment (route_09)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
north pins, request                184.3      20%    +169.8     1.7, 182.6      M3 45%, M2 30%, M4 20%
request, control                   440.0      47%    +443.3     5.7, 13.2       M3 58%, M5 17%, M2 14%, M4 11%
control, Z banks (estimate)        649.3      69%    +206.2     21.2, 293.7     M5 42%, M4 22%, M3 17%
control, sequencer                 446.2      47%    +431.4     11.5, 29.6      M4 43%, M2 26%, M3 17%, M6 12%
sources, samples                   451.0      48%    +397.4     39.9, 192.3     M4 33%, M6 30%, M5 14%, M3 12%
samples, read-out                  254.0      27%    +637.3     1.7, 21.4       M3 47%, M5 36%
read-out, north pins               150.6      16%    +250.9     0.6, 83.1       M3 51%, M2 29%, M4 17%
================================== ========== ====== ========== =============== ======================================

The worst path from the sources starts at ``u_prim_in.closed`` in the input
unit.

Primitive input and quad bus
----------------------------

The primitive input and the quad bus are not buses with stations in the
architecture, but they meet the strip's two short edges with 257 bits each.
The port registers of the primitive input stand in the west column and those
of the quad bus in the east column. Up to route_09 the primitive input's
port registers were not held, and on route_09 they stood from the west edge
to 148.5 um with their mean at 50.0 um. The first tables give route_10 for
the primitive input, the second ones route_09 for the quad bus.

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
west pins            ``prim_valid``, ``prim_data``                   257     0.0
input port     0     ``u_prim_in.port_valid``, ``port_data``         257     56.0 (53.9 to 60.4)
setup          1     ``u_setup.valid1``, ``u_setup.s1_*``            344     107.2 (62.5 to 144.5)
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_10)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
west pins, input port          272.4      29%    +170.8     47.4, 225.0     M6 38%, M5 22%, M7 19%
input port, setup              818.8      87%    +42.7      24.2, 53.2      M4 37%, M6 32%, M3 11%
============================== ========== ====== ========== =============== ======================================

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
block          12    ``u_fine.block``, ``block_valid``               128     465.7 (397.6 to 504.2)
number         13    ``u_quad_out.number_*``                         137     485.4 (448.8 to 505.1)
window         14    ``u_quad_out.window_*``, replay window macros   261     510.3 (462.9 to 518.6)
quad port      15    ``u_quad_out.quad_data``, ``quad_valid``        257     524.0 (523.2 to 526.9)
east pins            ``quad_valid``, ``quad_data``                   257     539.4
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_09)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
block, number                  467.9      50%    +406.4     10.3, 267.8     M4 32%, M3 31%, M2 20%, M6 15%
number, window (estimate)      471.5      50%    +379.9     49.9, 251.8     M5 29%, M4 23%, M7 15%, M3 13%, M6 13%
window, quad port (estimate)   528.6      56%    +338.4     10.3, 215.0     M4 52%, M2 26%, M3 15%
quad port, east pins           282.0      30%    +253.5     16.9, 171.9     M5 34%, M4 22%, M6 21%, M7 10%
============================== ========== ====== ========== =============== ======================================

The segment from the input port to setup keeps the least slack of the two
buses. Held in the west column, the port registers' mean moved from 50.0 to
56.0 um and their spread from 147 um to 7 um. On route_10 the pins' segment
gained 64.5 ps of slack against route_09 and the segment to setup 9.1 ps. At
global routing, over five placer seeds, the estimate of the worst path into
setup ranged from -2.9 to +29.2 ps with the registers held and from +2.7 to
+24.2 ps on route_09's flow, so the column neither adds nor takes slack there
beyond the spread of the placements. The segment kept the least slack of every
bus on route_06. On route_07 and route_08 the tile bus from the walker to the
Z read kept less, and on route_09 and route_10 both the first two segments of
the tile bus keep less. Its worst path runs from ``u_prim_in.port_data`` into
the first setup stage.

Measuring the figures
---------------------

``make bus-report`` runs ``scripts/bus_report.tcl`` in openroad on the final
layout. It reads the kit's LEF files, the final DEF, the slow-corner Liberty
of the cells and the typical Liberty of the SRAMs, and the flow's final
SPEF, and then the function-mode constraints with ``::clock_tree_built`` set
and the clocks propagated. The parasitics are read first, because the port
budgets count from the mean clock arrival that the constraints measure as
they are read. The report prints one table of stations and one of segments
for each bus, with the worst path of every segment, and the worst setup
slack of the whole layout. It takes about three minutes with two threads and
writes its output to ``build/bus_report.txt``.

``BUS_RESULTS`` names another layout folder. ``BUS_EXTRA`` names a Tcl file
that changes or adds stations after the built-in ones, with the report's own
``station`` and ``segment`` commands. The report fails when a station pattern
matches no register, macro or port, when a segment has no path, when a net on
a timed path has no routed wire, or when a figure is not a number.

To check that it does, ``tests/cases/bus_station_missing.tcl`` gives the
attribute pipe's second stage a pattern that matches nothing. With
``make bus-report BUS_EXTRA=tests/cases/bus_station_missing.tcl`` the report
printed, among its lines::

    bus: FAIL station attribute stage2 matches nothing for u_attr_pipe.stage_2[*
    bus: FAIL no timing from attribute stage1 to stage2, a station is empty
    bus: FAIL no timing from attribute stage2 to stage3, a station is empty

and ended with a non-zero status.

Scan shift paths at 943 ps
--------------------------

The specification's targets ask for timing met at 943 ps in both modes, while
scan shift runs at 10 ns. As row DR-10 of the design review settles it,
shift is timed at 10 ns, and the project's own report also times the shift
paths between flops at 943 ps. ``make shift-timing`` runs
``scripts/shift_timing.tcl`` in two openroad sessions on the final layout,
one at the slow corner for setup and one at the fast corner for hold, each
with the Liberty of its corner for the cells and the typical view for the
SRAMs. Each reads the shift-mode constraints, times the scan paths at the
shift period, and then times the paths between flops again with the clock
at ``SHIFT_PERIOD_PS``, 943 ps unless you give another value. Between the
two it times ``scan_en`` to every scan enable at the shift period, as the
integration notes describe (Vandalia-RAST integration notes, Scan). The
ports keep their 3.0 ns shift budgets, which cannot fit 943 ps, so the ports
are timed only at 10 ns. The two sessions take about six minutes in all, and
their output goes to ``build/shift_timing/``.

OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1,
which leaves every register behind a clock gate untimed in shift mode. The
report therefore holds scan_en at 1 on the scan flops' SE pins only, and the
gates pass the clock as open gates do. With this, every chain is timed from
end to end. The report fails on a negative slack, on a kind of scan path
with no path, on a scan data pin without a timed path, or on a figure that is
not a number.

On route_09 the slack in ps was as follows. There were 16 paths from the scan
inputs, 13,048 between flops and 16 to the scan outputs, and every chain was
timed.

========= ====== ============= ============ ============= ========== ================
corner    check  scan_in to    flop to      last flop to  whole mode flop to flop
                 first flop    flop (10 ns) scan_out                 at 943 ps
========= ====== ============= ============ ============= ========== ================
SS        setup  +6,712.1      +9,493.2     +6,677.3      +6,197.2   +436.2
FF        hold   +24.9         +9.2         +72.7         +9.2       +9.2
========= ====== ============= ============ ============= ========== ================

The worst setup path between flops at 943 ps ends at
``u_prim_in.port_data[45]``, and the worst hold path at
``u_ctx.high_word[18]``.

To check that the report fails, ``tests/cases/shift_short_period.mk`` sets
``SHIFT_PERIOD_PS`` to 150 ps, and you run it with
``make -f Makefile -f tests/cases/shift_short_period.mk shift-timing``. The
slow-corner session with that period on route_06 printed::

    shift: clock at 150.0 ps
    shift:   flop to flop through SI             13048 paths, worst setup slack   -258.1 ps at u_prim_in.port_data[22]$_DFF_P_/SI
    shift: FAIL flop to flop through SI: setup slack -258.1 ps

and ended with a non-zero status. The fast-corner session was not run for
this check, because hold does not depend on the period.

What is not checked
-------------------

These reports are the project's own measurements and not a sign-off. The
sign-off command's timing check stays binding, and its figures can differ
from these.

- Both reports read the one SPEF that the flow extracts, and the shift report
  uses it at both corners. Sign-off extracts afresh.
- The bus report times setup only. Hold on the bus segments is left to
  sign-off.
- Every segment that touches an SRAM rests on the macros' typical-only
  Liberty and is an estimate.
- The layer shares count every net on the timed paths, the short nets at the
  flops' pins included. They show where a bus runs, not a layer assignment.
- A station is found by name. A station that matches too widely, such as the
  checkpoint or the event sources, gives a mean x over a mixed group, and a
  source of the register distribution that is missing from its list is not
  timed there.
- The shift report holds scan_en on the flops alone, as described above. The
  port budgets of the shift mode are measured while the constraints are read,
  from the registers that the clock reaches then, which leaves out the
  registers behind the clock gates.

Open points
-----------

route_10 settles the two points of the west end that route_07 to route_09
left open. The primitive input's port registers now stand in the west column
beside the credit register and the first attribute stage, 53 to 61 um from
their pins, as the specification's section West end states. The save-area
bus keeps no station, for the reason given under Save-area bus and in row
RC-7 of the design review.

Each west input now runs about 55 um from its pin to its register, across
the save area, and the hold repair puts its buffers beside the pins. On
route_10 one such buffer, a HB1xp67 cell beside the pin of ``prim_data[49]``,
drove that wire with a slew of 370.5 ps at the register, against sign-off's
limit of 320 ps. The buffer came from the ECO stage's hold repair, which did
not set the flow's list of cells not to use. With the list set, route_11 and
its ECO layout eco1_01 pass sign-off's electrical check, and no HB1xp67 is
left in them.

Six segments keep less than 100 ps of setup slack on route_10. Five of them
are the primitive input from its port registers to setup (+42.7 ps), the tile
bus from the walker to the Z read and from there to the Z test, the tile bus
into the tile queue, and the acknowledge compare, the last four as route_09
gives them above. Each of these five is mostly logic rather than wire. A
station on any of them costs a cycle of the first-quad or the acknowledge
path, and each of these has one cycle in hand. The sixth is the checkpoint
header into the save area, which fell from +95.0 ps on route_06 to +25.0 ps on
route_07, rose to +72.7 ps on route_08 and +77.9 ps on route_09, fell to +50.7
ps on spares_01 and stands at +81.6 ps on route_10. Any change of placement or
RTL must be measured again against these segments.

The whole sign-off figures of route_08 are given in the run record of
release 1.1. Sign-off gives no figure for each segment, so the segment
figures in this plan rest on the flow's extraction alone, and hold on the
bus segments rests on the whole sign-off run.
