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

The figures in this plan come from eco1_03, the released layout of release
1.4. It is ECO 1 on the base layout route_13, and ECO 1 changes only metal
and vias. The base layout keeps the outline, the pins and their order, the
macros with their orientations, the station columns and the RTL of release
1.3. Its spare clusters stand fixed on free sites, its clock tree loses
padding buffers above late branches once it is built, and its port nets are
held before the repair that follows the tree, so its placement and routing
differ from release 1.3's. ``make bus-report`` regenerates the bus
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
attribute pipe                128               4 + pins  539.4      +164.6 ps
tile bus                      428, then 319     5         146.2      +20.6 ps
record bus                    411               4         80.6       +150.0 ps
acknowledge-to-credit return  17, then 7        5 + pins  539.4      +87.8 ps
save-area bus                 256               6         398.4      +58.8 ps
register distribution         3 out, 30 back    7 + pins  86.9       +137.2 ps
primitive input               257               2 + pins  102.3      +36.7 ps
quad bus                      257               4 + pins  82.0       +196.9 ps
============================= ================= ========= ========== ============

The record bus, the register distribution, the primitive input and the quad
bus stay under a quarter of the strip between their station means. Single
members reach further, as the sections below show. The worst setup slack of
the whole layout in the same session is +12.6 ps. That is less than the
slack of any bus segment, so the worst path of the layout lies outside the
buses of this plan. The least slack of a bus segment is +20.6 ps, on the
tile bus from the walker to the Z read.

Station columns
^^^^^^^^^^^^^^^

The flow holds the attribute stages, the credit register and the port
registers of the east edge in columns that run the full height of the core.
A column keeps its registers inside it but does not keep other cells out,
and repair and clock buffers are placed freely. The west column stands just
east of the save area and the east column just east of the replay window,
both clear of the macros' 2 um halo. The column bounds and register counts
below are those that the flow printed when it placed route_13.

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
stage 1        0     ``u_attr_pipe.stage1``     128     57.7 (53.9 to 60.4)
stage 2        1     ``u_attr_pipe.stage2``     128     180.6 (176.9 to 183.5)
stage 3        2     ``u_attr_pipe.stage3``     128     361.2 (357.8 to 362.6)
stage 4        3     ``u_attr_pipe.stage4``     128     525.3 (523.2 to 527.4)
east pins      4     ``attr_out``               128     539.4
============== ===== ========================== ======= ==========================

=================== ========== ====== ========== =============== ======================================
segment             delay (ps) share  slack (ps) wire, repeaters layers
=================== ========== ====== ========== =============== ======================================
west pins, stage 1  280.4      30%    +164.6     25.4, 255.0     M6 32%, M4 26%, M5 15%, M2 14%
stage 1, stage 2    339.9      36%    +510.4     18.4, 211.2     M4 45%, M6 44%
stage 2, stage 3    411.3      44%    +421.7     32.6, 274.0     M4 66%, M6 18%, M2 13%
stage 3, stage 4    366.8      39%    +497.7     23.2, 241.8     M4 68%, M2 15%, M6 15%
stage 4, east pins  153.0      16%    +346.4     3.9, 72.2       M4 56%, M6 22%, M2 10%, M3 10%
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
walker         6     ``u_walker.group``                             413     178.1 (141.6 to 274.8)
Z read         7     ``u_hiz.s7_*``, the eight Z bank macros        450     209.0 (152.8 to 322.9)
Z test         8     ``u_hiz.s8_group``, ``u_hiz.u_bank*.           556     261.7 (169.5 to 345.5)
                     forward_word``
tile station   9     ``u_hiz.tiles``                                300     282.4 (210.9 to 333.2)
tile queue     10    ``u_fine.g_entry[i].entry``, ``u_fine.tile_*`` 2,891   324.3 (251.0 to 412.5)
============== ===== ============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
walker, Z read (estimate)      853.3      90%    +20.6      7.2, 99.3       M4 47%, M6 18%, M3 16%, M2 12%
Z read, Z test (estimate)      852.3      90%    +23.1      7.3, 61.1       M4 35%, M6 25%, M3 16%, M2 13%
Z test, tile station           348.1      37%    +511.6     6.2, 206.7      M4 50%, M2 24%, M3 19%
tile station, tile queue       795.0      84%    +72.8      26.2, 129.0     M4 33%, M3 25%, M6 19%, M2 14%
============================== ========== ====== ========== =============== ======================================

The first segment holds the tile classification and the box's block masks,
and the second the Z test. They are mostly logic and keep the least slack of
every bus, the first the least and the second the second least. The worst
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
setup          4     ``u_setup.record``                              411     114.9 (69.7 to 157.0)
store          5     ``u_prim_store.u_sram_0``, ``u_sram_1``         2       96.0 (90.3 to 101.8)
offer          5     ``u_prim_store.walk_record``                    396     156.8 (99.2 to 206.2)
walker         6     ``u_walker.group``, ``saved_*``, ``box_*``,     589     176.6 (140.4 to 274.8)
                     ``start_*``
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
setup, store (estimate)        434.1      46%    +407.6     22.7, 201.7     M5 31%, M4 21%, M6 18%, M3 15%, M7 10%
setup, offer                   427.3      45%    +411.4     18.3, 201.7     M4 37%, M6 25%, M5 15%, M3 10%
store, offer (estimate)        447.6      47%    +375.0     45.7, 72.8      M4 25%, M5 22%, M6 22%, M3 14%
offer, walker                  711.5      75%    +150.0     13.0, 50.4      M4 51%, M2 17%, M3 17%, M6 10%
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
and the free count west of it. The longest hop, about 185 um, runs from the
free count to the credit register and takes 40% of the period. The compare,
which is mostly logic, keeps the least slack of the return.

============== ===== ================================================= ======= ==========================
station        edge  registers                                         members x (um)
============== ===== ================================================= ======= ==========================
east pins            ``ack_valid``, ``ack_seq``                        17      539.4
ack port       0     ``u_quad_out.ack_port_valid``, ``ack_port_seq``   17      527.9 (523.3 to 531.7)
compare        1     ``u_quad_out.held``, ``u_quad_out.compare``       80      436.3 (414.8 to 458.8)
middle         2     ``u_quad_out.retire_count``                       7       341.4 (273.4 to 354.3)
free count     3     ``u_prim_store.credit_grant``                     7       245.3 (244.5 to 246.6)
credit port    4     ``u_prim_in.prim_credit``                         7       60.2 (60.0 to 60.4)
west pins            ``prim_credit``                                   7       0.0
============== ===== ================================================= ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
east pins, ack port            191.1      20%    +203.4     17.7, 173.4     M6 68%, M4 18%
ack port, compare              768.0      81%    +87.8      13.1, 117.5     M3 31%, M2 19%, M4 19%, M6 17%
compare, middle                664.6      70%    +197.1     8.1, 103.8      M6 51%, M4 20%, M3 19%
middle, free count             327.5      35%    +557.6     11.9, 157.5     M4 66%, M6 11%, M2 10%, M3 10%
free count, credit port        374.0      40%    +475.1     44.0, 165.0     M4 44%, M6 41%, M2 11%
credit port, west pins         358.0      38%    +162.5     29.6, 228.3     M6 26%, M5 24%, M4 21%, M7 15%, M3 10%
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
copy                 ``u_ctx.copy_record``                                       411     94.3 (1.9 to 149.2)
sequencer            ``u_ctx`` write and read indices, addresses, phase and      52      228.3 (199.2 to 278.8)
                     slots
checkpoint           the replay window macros and the retire table registers     2,194   428.5 (153.1 to 503.8)
                     of ``u_quad_out``, with the sequence numbers in
                     ``u_quad_out.g_slot_group[g]``
save area            ``u_ctx.u_sram_0``, ``u_sram_1``                            2       30.1 (25.8 to 34.4)
reload               ``u_ctx.low_word``, ``u_ctx.high_word``                     411     73.9 (1.9 to 143.3)
============== ===== =========================================================== ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment                            delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
store, copy (estimate)             310.8      33%    +533.7     71.0, 0.0       M5 30%, M3 19%, M4 15%, M6 15%, M7 11%, M2 10%
copy, save area (estimate)         593.1      63%    +271.6     22.7, 361.5     M6 39%, M4 20%, M5 13%, M7 10%
sequencer, save area (estimate)    737.8      78%    +110.1     68.1, 411.3     M6 46%, M4 14%, M5 14%, M7 13%
sequencer, store (estimate)        646.3      69%    +201.9     41.1, 146.5     M6 69%, M4 17%
checkpoint, save area (estimate)   802.6      85%    +58.8      54.2, 245.6     M6 61%, M7 23%
save area, reload (estimate)       498.6      53%    +373.4     61.4, 126.5     M6 44%, M5 28%, M4 14%
reload, store (estimate)           551.1      58%    +303.9     29.3, 255.1     M6 35%, M5 25%, M4 15%, M3 12%
================================== ========== ====== ========== =============== ======================================

The header segment keeps the least slack of the bus. Its worst path runs in
one cycle from ``u_quad_out.head`` in the quad output to the write data of
``u_ctx.u_sram_0`` at the west end.

The bus has no station beside the macros, and none is planned. The header
segment keeps 58.8 ps, 6.2% of the period. On route_10, the trial that held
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
request        0     ``u_regs.request*``                                          21      271.1 (265.0 to 285.2)
control        1     ``depth_greater``, ``restore_command``, ``discard_command``  3       284.7 (284.1 to 285.3)
Z banks              the Z bank macros, ``forward_word``, ``u_hiz.s8_group``,     567     261.5 (169.5 to 345.5)
                     ``u_hiz.tiles_rejected``
sequencer            ``u_ctx`` phase, saved state and restore registers           35      246.5 (202.3 to 290.1)
sources              status and event registers of setup, input, store, Z,        57      207.1 (59.5 to 456.4)
                     quad output and sequencer
samples              ``u_regs`` status, count and event samples                   30      290.5 (284.1 to 299.9)
read-out             ``u_regs.reg_ack``, ``u_regs.reg_rdata``                     33      294.1 (286.7 to 301.2)
north pins           ``reg_ack``, ``reg_rdata``                                   33      293.2 (285.6 to 300.9)
============== ===== ============================================================ ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment                            delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
north pins, request                215.5      23%    +137.2     1.8, 213.7      M3 34%, M4 32%, M2 28%
request, control                   445.7      47%    +428.8     5.2, 0.0        M3 49%, M4 29%, M2 12%, M5 10%
control, Z banks (estimate)        645.7      68%    +191.4     30.7, 288.9     M5 30%, M6 21%, M4 20%, M3 13%, M7 12%
control, sequencer                 468.5      50%    +404.4     16.7, 47.4      M4 38%, M3 20%, M2 19%, M6 18%
sources, samples                   574.2      61%    +291.9     44.5, 405.7     M4 39%, M6 28%, M3 15%
samples, read-out                  256.5      27%    +638.8     1.5, 15.5       M3 71%, M5 19%
read-out, north pins               137.7      15%    +262.0     0.9, 63.5       M3 74%, M2 22%
================================== ========== ====== ========== =============== ======================================

The worst path from the sources starts at ``u_hiz.clearing``, which
hierarchical Z holds high while it clears its store, and ends at the
clearing bit of ``u_regs.status_bits``.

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
input port     0     ``u_prim_in.port_valid``, ``port_data``         257     56.1 (53.9 to 60.4)
setup          1     ``u_setup.valid1``, ``u_setup.s1_*``            354     102.4 (61.8 to 143.1)
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
west pins, input port          275.3      29%    +212.0     21.4, 253.8     M6 35%, M5 25%, M7 16%, M4 10%
input port, setup              831.7      88%    +36.7      24.2, 93.0      M4 28%, M6 25%, M3 21%, M2 13%
============================== ========== ====== ========== =============== ======================================

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
block          12    ``u_fine.block``, ``block_valid``               128     457.4 (393.5 to 504.0)
number         13    ``u_quad_out.number_*``                         137     477.9 (408.5 to 504.8)
window         14    ``u_quad_out.window_*``, replay window macros   261     503.8 (408.6 to 518.5)
quad port      15    ``u_quad_out.quad_data``, ``quad_valid``        257     523.8 (523.2 to 526.5)
east pins            ``quad_valid``, ``quad_data``                   257     539.4
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment                        delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
block, number                  548.0      58%    +344.8     17.2, 279.1     M3 34%, M4 31%, M2 19%
number, window (estimate)      593.5      63%    +251.4     58.7, 306.8     M5 29%, M6 25%, M4 17%, M7 11%, M3 10%
window, quad port (estimate)   543.4      58%    +332.6     40.7, 195.9     M4 31%, M6 23%, M2 22%, M3 15%
quad port, east pins           334.9      36%    +196.9     19.0, 172.5     M5 33%, M4 22%, M6 22%, M7 10%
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
the scan inputs, 13,165 between flops, 16 to the scan outputs and 16 from
``scan_en`` to the scan outputs, and every one of the 13,181 scan data pins
was timed.

========= ====== ============= ============ ============= ============= ========== ================
corner    check  scan_in to    flop to      last flop to  ``scan_en``   whole mode flop to flop
                 first flop    flop (10 ns) scan_out      to scan_out              at 943 ps
========= ====== ============= ============ ============= ============= ========== ================
SS        setup  +6,702.3      +9,467.4     +6,601.4      +3,547.5      +3,547.5   +410.4
FF        hold   +19.3         +8.9         +90.1         +118.1        +8.9       +8.9
========= ====== ============= ============ ============= ============= ========== ================

The worst setup path between flops at 943 ps ends at
``u_ctx.low_word[227]``. The worst hold path between flops ends at
``u_quad_out.window_beat[11]`` and keeps the least hold slack of the mode.
The ``scan_en`` timing reached all 13,181 scan flop SE pins and all 49
clock-gate test pins and met setup and hold at both corners. On route_13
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
bus from the walker to the Z read (+20.6 ps) and from there to the Z test
(+23.1 ps), the primitive input from its port registers to setup (+36.7 ps),
the tile bus into the tile queue (+72.8 ps) and the acknowledge compare
(+87.8 ps). Each of these five is mostly logic rather than wire. A station on
any of them costs a cycle of the first-quad or the acknowledge path, and each
of these has one cycle in hand. The sixth is the checkpoint header into the
save area (+58.8 ps), which keeps no station for the reason given under
Save-area bus. Any change of placement or RTL must be measured again against
these segments.

Sign-off gives no figure for each segment, so the segment figures in this
plan rest on the flow's extraction alone. Sign-off's own timing check of
eco1_03 passed in both modes at the slow, typical and fast corners. In
function mode its worst setup slack is +19.2 ps at the slow corner, on a
path inside edge setup from ``u_setup.operand_a`` to
``u_setup.s2_product_x0``, where the bus report's session gives +12.6 ps for
the whole layout. Its least hold slack is +8.9 ps at the fast corner, into
the scan data input of ``u_quad_out.window_beat[11]``. That check times
every path, so hold on the bus segments is met at every corner, although
sign-off gives no figure for them.
