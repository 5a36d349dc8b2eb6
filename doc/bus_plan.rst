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

The figures in this plan come from eco1_04, the released layout of release
1.5. It is ECO 1 on the base layout route_14, and ECO 1 changes only metal
and vias. The base layout keeps the outline, the pins and their order, the
macros with their orientations, the station columns and the spare clusters
of release 1.4. Its RTL adds a 7-bit register of refunded credits,
``dropped_credits``, to the input unit, so its placement and routing differ
from release 1.4's. ``make bus-report`` regenerates the bus
figures from the final layout of ECO 1 with its extracted parasitics, and
the shift figures come from ECO 1's shift timing of the same layout.

Buses and their spans
---------------------

The table lists the buses that the architecture names, and two more (the
primitive input and the quad bus) that were measured to check their span.
Edges are counted as in the specification (Pipeline and latency). The span is
the distance between the mean x positions of the first and the last station,
pins included. The worst slack is the least setup slack of any segment of
the bus at the slow corner.

============================= ================= ========= ========== ============
bus                           width (bits)      stations  span (um)  worst slack
============================= ================= ========= ========== ============
attribute pipe                128               4 + pins  539.4      +224.2 ps
tile bus                      428, then 319     5         156.7      +26.8 ps
record bus                    411               4         76.0       +132.6 ps
acknowledge-to-credit return  17, then 7        5 + pins  539.4      +81.6 ps
save-area bus                 256               6         394.3      +80.7 ps
register distribution         3 out, 30 back    7 + pins  68.8       +138.3 ps
primitive input               257               2 + pins  103.7      +59.7 ps
quad bus                      257               4 + pins  81.0       +251.6 ps
============================= ================= ========= ========== ============

The record bus, the register distribution, the primitive input and the quad
bus stay under a quarter of the strip between their station means. Single
members reach further, as the sections below show. The worst setup slack of
the whole layout in the same session is +26.8 ps. That is also the least
slack of a bus segment, on the tile bus from the Z read to the Z test, so
the worst path of the layout lies on that segment.

Station columns
^^^^^^^^^^^^^^^

The flow holds the attribute stages, the credit register and the port
registers of the east edge in columns that run the full height of the core.
A column keeps its registers inside it but does not keep other cells out,
and repair and clock buffers are placed freely. The west column stands just
east of the save area and the east column just east of the replay window,
both clear of the macros' 2 um halo. The column bounds and register counts
below are those that the flow printed when it placed route_14.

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
third and two thirds of the strip, and the fourth at the east edge. Every
stage lies inside its column. Each segment between two stages is a chain of
repeaters, mostly on M4 and M6, and takes at most about half the period.

============== ===== ========================== ======= ==========================
station        edge  registers                  members x (um)
============== ===== ========================== ======= ==========================
west pins            ``attr_in``                128     0.0
stage 1        0     ``u_attr_pipe.stage1``     128     56.9 (53.9 to 60.4)
stage 2        1     ``u_attr_pipe.stage2``     128     180.7 (176.9 to 183.5)
stage 3        2     ``u_attr_pipe.stage3``     128     360.7 (356.8 to 362.6)
stage 4        3     ``u_attr_pipe.stage4``     128     525.5 (523.2 to 527.9)
east pins      4     ``attr_out``               128     539.4
============== ===== ========================== ======= ==========================

=================== ========== ====== ========== =============== ======================================
segment             delay (ps) share  slack (ps) wire, repeaters layers
=================== ========== ====== ========== =============== ======================================
west pins, stage 1  209.0      22%    +224.2     41.0, 168.1     M6 37%, M4 23%, M5 15%, M2 11%
stage 1, stage 2    361.4      38%    +485.8     18.4, 237.7     M6 50%, M4 39%
stage 2, stage 3    452.8      48%    +396.2     28.0, 303.5     M4 65%, M6 23%
stage 3, stage 4    339.9      36%    +504.0     18.9, 233.3     M4 64%, M6 20%, M2 14%
stage 4, east pins  159.8      17%    +332.9     2.8, 81.7       M4 54%, M6 23%, M2 11%
=================== ========== ====== ========== =============== ======================================

The slack of the first segment is measured against the 420 ps input budget
of ``attr_in``, and that of the last against the output budget of
``attr_out``.

Tile bus
--------

The tile bus carries one 2x2 group of tiles from the walker through the four
Z banks to the tile queue. From the walker it is a ``group_t`` of 428 bits,
which carries the triangle's box to hierarchical Z, and from the Z test on a
``tile_group_t`` of 319 bits. Synthesis removes the bits that never change,
so fewer flops stand at each station, 413 at the walker and 300 at the tile
station.

============== ===== ============================================== ======= ==========================
station        edge  registers                                      members x (um)
============== ===== ============================================== ======= ==========================
walker         6     ``u_walker.group``                             413     173.7 (146.8 to 284.7)
Z read         7     ``u_hiz.s7_*``, the eight Z bank macros        450     220.2 (166.0 to 332.2)
Z test         8     ``u_hiz.s8_group``, ``u_hiz.u_bank*.           556     260.4 (172.8 to 332.7)
                     forward_word``
tile station   9     ``u_hiz.tiles``                                300     283.6 (209.2 to 335.0)
tile queue     10    ``u_fine.g_entry[i].entry``, ``u_fine.tile_*`` 2,891   330.4 (259.4 to 453.2)
============== ===== ============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
walker, Z read (estimate)      823.1      87%    +41.6      8.6, 57.7       M4 44%, M6 28%, M3 12%, M2 11%
Z read, Z test (estimate)      846.3      90%    +26.8      4.2, 70.3       M4 34%, M6 27%, M3 17%, M2 13%
Z test, tile station           391.9      42%    +477.9     12.1, 197.8     M4 46%, M2 22%, M3 21%
tile station, tile queue       790.0      84%    +72.9      22.9, 102.7     M4 31%, M3 23%, M6 20%, M2 12%, M5 10%
============================== ========== ====== ========== =============== ======================================

The first segment holds the tile classification and the box's block masks,
and the second the Z test. They are mostly logic and keep the least slack of
every bus, the second the least and the first the second least. The worst
path of the first runs from ``u_walker.group`` to ``u_hiz.s7_zmax``, and that
of the second from ``u_hiz.s7_group`` to ``u_hiz.s8_group``.

Record bus
----------

The record bus carries a 411-bit primitive record from setup into the
primitive store and, on the bypass, straight to the walker's offer register.
A record read from the store takes the same offer register. The store's two
macros face each other across a channel, so their pins lie at 90.3 and
101.8 um.

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
setup          4     ``u_setup.record``                              411     118.7 (66.4 to 145.4)
store          5     ``u_prim_store.u_sram_0``, ``u_sram_1``         2       96.0 (90.3 to 101.8)
offer          5     ``u_prim_store.walk_record``                    396     152.2 (141.1 to 279.7)
walker         6     ``u_walker.group``, ``saved_*``, ``box_*``,     589     172.1 (145.8 to 284.7)
                     ``start_*``
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
setup, store (estimate)        431.4      46%    +392.8     18.9, 265.1     M5 29%, M6 25%, M4 16%, M3 15%, M7 11%
setup, offer                   407.3      43%    +432.5     31.2, 197.0     M4 35%, M6 27%, M5 17%, M3 12%
store, offer (estimate)        487.0      52%    +375.7     43.7, 121.8     M5 25%, M4 24%, M6 24%, M3 13%
offer, walker                  726.4      77%    +132.6     9.9, 187.7      M4 45%, M2 15%, M3 15%, M5 13%, M6 11%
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
specification places it. The middle station lies east of the strip's middle
and the free count west of it. The longest hop, about 195 um, runs from the
free count to the credit register and takes 66% of the period. The compare,
which is mostly logic, keeps the least slack of the return.

============== ===== ================================================= ======= ==========================
station        edge  registers                                         members x (um)
============== ===== ================================================= ======= ==========================
east pins            ``ack_valid``, ``ack_seq``                        17      539.4
ack port       0     ``u_quad_out.ack_port_valid``, ``ack_port_seq``   17      523.8 (523.3 to 526.0)
compare        1     ``u_quad_out.held``, ``u_quad_out.compare``       80      428.1 (407.8 to 459.9)
middle         2     ``u_quad_out.retire_count``                       7       340.5 (291.5 to 351.1)
free count     3     ``u_prim_store.credit_grant``                     7       249.3 (245.7 to 257.6)
credit port    4     ``u_prim_in.prim_credit``                         7       54.1 (53.9 to 54.2)
west pins            ``prim_credit``                                   7       0.0
============== ===== ================================================= ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
east pins, ack port            263.8      28%    +133.5     15.4, 248.4     M6 49%, M5 17%, M4 13%, M7 10%
ack port, compare              791.6      84%    +81.6      9.5, 148.8      M3 36%, M4 32%, M2 18%
compare, middle                680.7      72%    +183.6     6.9, 21.8       M4 46%, M2 28%, M6 16%
middle, free count             447.7      47%    +419.6     13.6, 254.5     M4 68%, M6 13%, M2 10%
free count, credit port        621.0      66%    +236.3     28.6, 168.3     M6 37%, M4 29%, M5 18%, M2 13%
credit port, west pins         304.5      32%    +218.5     15.3, 225.4     M6 39%, M4 32%, M2 15%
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
the macros. Each of these crosses to the save area in one cycle.

============== ===== =========================================================== ======= ==========================
station        edge  registers                                                   members x (um)
============== ===== =========================================================== ======= ==========================
store                ``u_prim_store.u_sram_0``, ``u_sram_1``                     2       96.0 (90.3 to 101.8)
copy                 ``u_ctx.copy_record``                                       411     99.2 (61.8 to 143.9)
sequencer            ``u_ctx`` write and read indices, addresses, phase and      52      224.0 (143.3 to 256.6)
                     slots
checkpoint           the replay window macros and the retire table registers     2,194   424.4 (155.7 to 503.8)
                     of ``u_quad_out``, with the sequence numbers in
                     ``u_quad_out.g_slot_group[g]``
save area            ``u_ctx.u_sram_0``, ``u_sram_1``                            2       30.1 (25.8 to 34.4)
reload               ``u_ctx.low_word``, ``u_ctx.high_word``                     411     90.1 (2.3 to 147.7)
============== ===== =========================================================== ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment                            delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
store, copy (estimate)             303.3      32%    +586.9     63.5, 0.0       M5 33%, M6 19%, M3 17%, M4 16%
copy, save area (estimate)         408.4      43%    +432.9     32.0, 200.2     M6 41%, M4 22%, M5 16%
sequencer, save area (estimate)    735.7      78%    +105.6     59.8, 407.4     M6 43%, M4 21%, M5 16%
sequencer, store (estimate)        639.9      68%    +178.1     42.4, 151.2     M6 63%, M4 24%
checkpoint, save area (estimate)   766.8      81%    +80.7      65.7, 180.9     M6 71%, M7 15%
save area, reload (estimate)       476.8      51%    +386.5     41.5, 120.7     M6 48%, M5 27%, M4 13%
reload, store (estimate)           515.4      55%    +310.4     23.8, 311.3     M6 35%, M5 23%, M4 13%, M3 12%, M7 10%
================================== ========== ====== ========== =============== ======================================

The header segment keeps the least slack of the bus. Its worst path runs in
one cycle from ``u_quad_out.head`` in the quad output to the write data of
``u_ctx.u_sram_0`` at the west end.

The bus has no station beside the macros, and none is planned. The header
segment keeps 80.7 ps, 8.6% of the period. On route_10, the trial that held
the west port registers, it kept +24.6 to +60.4 ps at global routing over
five placer seeds (run record "West end of the strip"). A station would cost
a cycle for each copy word and reload read and a change of the RTL. Row RC-7
of the design review records the decision.

The checkpoint station takes the whole slot groups
(``u_quad_out.g_slot_group[g]``), which hold the first and the last sequence
numbers, so it counts 2,194 members. The worst path of the header segment
starts at ``u_quad_out.head`` among them.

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
request        0     ``u_regs.request*``                                          21      270.4 (266.2 to 283.6)
control        1     ``depth_greater``, ``restore_command``, ``discard_command``  3       285.5 (284.6 to 286.4)
Z banks              the Z bank macros, ``forward_word``, ``u_hiz.s8_group``,     567     260.3 (172.8 to 332.7)
                     ``u_hiz.tiles_rejected``
sequencer            ``u_ctx`` phase, saved state and restore registers           35      244.1 (206.0 to 287.5)
sources              status and event registers of setup, input, store, Z,        57      228.0 (53.9 to 458.6)
                     quad output and sequencer
samples              ``u_regs`` status, count and event samples                   30      288.3 (284.9 to 291.6)
read-out             ``u_regs.reg_ack``, ``u_regs.reg_rdata``                     33      296.8 (286.0 to 307.6)
north pins           ``reg_ack``, ``reg_rdata``                                   33      293.2 (285.6 to 300.9)
============== ===== ============================================================ ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment                            delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
north pins, request                212.5      23%    +138.3     2.3, 210.2      M2 35%, M3 33%, M4 26%
request, control                   413.5      44%    +452.3     3.9, 20.8       M3 46%, M5 23%, M4 20%, M2 11%
control, Z banks (estimate)        629.8      67%    +224.5     31.7, 298.9     M5 38%, M4 22%, M3 17%, M7 10%
control, sequencer                 551.2      58%    +327.5     18.5, 139.4     M4 57%, M6 16%, M2 13%, M3 12%
sources, samples                   451.9      48%    +406.4     41.6, 113.1     M4 38%, M6 31%, M3 13%, M2 10%
samples, read-out                  268.8      29%    +586.9     2.4, 29.9       M5 53%, M3 30%
read-out, north pins               133.0      14%    +268.3     1.1, 61.4       M3 38%, M4 33%, M2 22%
================================== ========== ====== ========== =============== ======================================

The worst path from the sources starts at the credit register
``u_prim_in.prim_credit`` and ends at the busy bit of
``u_regs.status_bits``.

Primitive input and quad bus
----------------------------

The primitive input and the quad bus are not buses with stations in the
architecture, but they meet the strip's two short edges with 257 bits each.
The port registers of the primitive input stand in the west column and those
of the quad bus in the east column.

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
west pins            ``prim_valid``, ``prim_data``                   257     0.0
input port     0     ``u_prim_in.port_valid``, ``port_data``         257     55.7 (53.9 to 60.4)
setup          1     ``u_setup.valid1``, ``u_setup.s1_*``            354     103.7 (61.8 to 141.9)
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
west pins, input port          253.8      27%    +228.8     24.8, 229.0     M6 37%, M5 26%, M7 15%, M4 10%
input port, setup              796.3      84%    +59.7      23.9, 66.1      M4 41%, M6 26%, M3 12%, M2 11%
============================== ========== ====== ========== =============== ======================================

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
block          12    ``u_fine.block``, ``block_valid``               128     458.4 (393.8 to 504.7)
number         13    ``u_quad_out.number_*``                         137     478.6 (453.9 to 505.6)
window         14    ``u_quad_out.window_*``, replay window macros   261     508.4 (455.6 to 519.2)
quad port      15    ``u_quad_out.quad_data``, ``quad_valid``        257     524.0 (523.2 to 526.8)
east pins            ``quad_valid``, ``quad_data``                   257     539.4
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
block, number                  495.4      53%    +371.6     20.6, 262.8     M3 36%, M4 31%, M2 24%
number, window (estimate)      562.7      60%    +295.2     56.3, 284.9     M5 32%, M4 27%, M6 15%, M7 11%
window, quad port (estimate)   535.7      57%    +344.7     17.9, 237.4     M4 47%, M2 24%, M3 13%, M6 12%
quad port, east pins           283.6      30%    +251.6     10.7, 179.4     M5 34%, M6 24%, M4 22%
============================== ========== ====== ========== =============== ======================================

The segment from the input port to setup keeps the least slack of the two
buses, and less than any other segment but the first two of the tile bus.
Its worst path runs from ``u_prim_in.port_data`` into the first setup stage.
In the trial of route_10, at global routing over five placer seeds, the
estimate of the layout's worst setup path, which at the default seed runs
into setup, ranged from -2.9 to +16.5 ps with the port registers held in the
west column and from +2.7 to +24.2 ps on route_09's flow, where they were
not held (run record "West end of the strip"). The ranges overlap and each
spans about 20 ps, so holding the registers moved the estimate less than the
placer's seed did.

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

On the layout of ECO 1, ``make eco1-shift-timing`` runs the same report from
ECO 1's patched copy, which also times ``scan_en`` through the ECO's gates to
every ``scan_out``. The slack in ps was as follows. There were 16 paths from
the scan inputs, 13,172 between flops, 16 to the scan outputs and 16 from
``scan_en`` to the scan outputs, and every one of the 13,188 scan data pins
was timed.

========= ====== ============= ============ ============= ============= ========== ================
corner    check  scan_in to    flop to      last flop to  ``scan_en``   whole mode flop to flop
                 first flop    flop (10 ns) scan_out      to scan_out              at 943 ps
========= ====== ============= ============ ============= ============= ========== ================
SS        setup  +6,693.9      +9,519.9     +6,596.5      +3,533.6      +3,533.6   +462.9
FF        hold   +14.6         +9.0         +90.0         +107.3        +9.0       +9.0
========= ====== ============= ============ ============= ============= ========== ================

The worst setup path between flops at 943 ps ends at
``u_prim_in.port_data[59]``. The worst hold path between flops ends at
``u_fine.g_entry[2].entry[184]`` and keeps the least hold slack of the mode.
The ``scan_en`` timing reached all 13,188 scan flop SE pins and all 49
clock-gate test pins and met setup and hold at both corners. On route_14
without the ECO, ``make shift-timing`` gave the same figures between flops
at both periods and corners, so ECO 1 changes only the figures at the ends
of the chains.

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

The two points of the west end are settled. The primitive input's port
registers stand in the west column beside the credit register and the first
attribute stage, 53 to 61 um from their pins, as the specification's section
West end states. The save-area bus keeps no station, for the reason given
under Save-area bus and in row RC-7 of the design review.

Each west input runs about 55 um from its pin to its register, across the
save area, and the hold repair puts its buffers beside the pins. The flow's
ECO stage therefore sets the list of cells not to use for its hold repair.
On route_10, without the list, one such buffer, a HB1xp67 cell beside the
pin of ``prim_data[49]``, drove that wire with a slew of 370.5 ps at the
register, against sign-off's limit of 320 ps. No HB1xp67 cell is left in the
released layout.

Six segments keep less than 100 ps of setup slack. Five of them are the tile
bus from the walker to the Z read (+41.6 ps) and from there to the Z test
(+26.8 ps), the primitive input from its port registers to setup (+59.7 ps),
the tile bus into the tile queue (+72.9 ps) and the acknowledge compare
(+81.6 ps). Each of these five is mostly logic rather than wire. A station on
any of them costs a cycle of the first-quad or the acknowledge path, and each
of these has one cycle in hand. The sixth is the checkpoint header into the
save area (+80.7 ps), which keeps no station for the reason given under
Save-area bus. Any change of placement or RTL must be measured again against
these segments.

Sign-off gives no figure for each segment, so the segment figures in this
plan rest on the flow's extraction alone. Sign-off's own timing check of
eco1_04 passed in both modes at the slow, typical and fast corners. In
function mode its worst setup slack is +34.5 ps at the slow corner, on the
tile bus from ``u_hiz.s7_group`` to ``u_hiz.s8_group``, where the bus
report's session gives +26.8 ps for the same segment and the whole layout.
Its least hold slack is +8.6 ps at the fast corner, into the scan data input
of ``u_fine.tile_odd_b[244]``. That check times
every path, so hold on the bus segments is met at every corner, although
sign-off gives no figure for them.
