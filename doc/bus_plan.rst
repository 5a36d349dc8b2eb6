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

The bus figures in this plan come from the released layout route_07, and
``make bus-report`` regenerates their report from the final layout. The
layout route_07 is commit 012f4bb after the ECO stage. It keeps the
floorplan, the stations and the RTL of route_06 (commit 7b1f980) and adds
the flow's timing repair at global routing. The shift figures of route_07
are measured by ``make shift-timing``.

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
attribute pipe                128               4 + pins  539.4      +227.2 ps
tile bus                      398, then 319     5         161.7      +14.4 ps
record bus                    401               4         80.3       +149.6 ps
acknowledge-to-credit return  17, then 7        5 + pins  539.4      +43.8 ps
save-area bus                 256               6         384.8      +25.0 ps
register distribution         3 out, 30 back    7 + pins  95.6       +168.2 ps
primitive input               257               2 + pins  102.1      +38.0 ps
quad bus                      257               4 + pins  79.0       +228.9 ps
============================= ================= ========= ========== ============

The record bus, the register distribution, the primitive input and the quad
bus stay under a quarter of the strip between their station means. Single
members reach further, as the sections below show. The worst setup slack of
the whole layout in the same session is +14.4 ps, the same as that of the
tile bus from the walker to the Z read.

Station columns
^^^^^^^^^^^^^^^

The flow holds the attribute stages, the credit register and the port
registers of the east edge in columns that run the full height of the core.
A column keeps its registers inside it but does not keep other cells out,
and repair and clock buffers are placed freely. The west column stands just
east of the save area and the east column just east of the replay window,
both clear of the macros' 2 um halo. The column bounds and register counts
below are those that the flow printed when it placed route_07.

================== ======================================================= ========== ================
column             registers                                               count      x (um)
================== ======================================================= ========== ================
west column        ``u_attr_pipe.stage1``, ``u_prim_in.prim_credit``       135        53.1 to 61.1
attribute stage 2  ``u_attr_pipe.stage2``                                  128        176.2 to 184.2
attribute stage 3  ``u_attr_pipe.stage3``                                  128        355.3 to 363.3
east column        ``u_quad_out.quad_data``, ``quad_valid``,               402        522.5 to 538.4
                   ``ack_port_*``, ``u_attr_pipe.stage4``
================== ======================================================= ========== ================

The port registers of the primitive input are not held. The space between
the west core edge and the save area is too narrow for them and the first
attribute stage together, and a trial that held them there ended detailed
routing with violations over the save area.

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
route_07 every stage lies inside its column. Each segment between two stages
is a chain of repeaters, mostly on M4 and M6, and takes at most about half
the period.

============== ===== ========================== ======= ==========================
station        edge  registers                  members x (um)
============== ===== ========================== ======= ==========================
west pins            ``attr_in``                128     0.0
stage 1        0     ``u_attr_pipe.stage1``     128     56.9 (53.9 to 60.4)
stage 2        1     ``u_attr_pipe.stage2``     128     179.8 (176.9 to 183.5)
stage 3        2     ``u_attr_pipe.stage3``     128     361.1 (357.8 to 362.6)
stage 4        3     ``u_attr_pipe.stage4``     128     525.7 (523.2 to 527.9)
east pins      4     ``attr_out``               128     539.4
============== ===== ========================== ======= ==========================

=================== ========== ====== ========== =============== ==============================
segment (route_07)  delay (ps) share  slack (ps) wire, repeaters layers
=================== ========== ====== ========== =============== ==============================
west pins, stage 1  216.9      23%    +227.2     22.1, 194.8     M4 26%, M2 25%, M6 23%, M5 14%
stage 1, stage 2    503.0      53%    +338.3     15.3, 355.4     M6 48%, M4 42%
stage 2, stage 3    464.2      49%    +376.0     23.4, 315.9     M4 67%, M6 18%, M2 11%
stage 3, stage 4    358.9      38%    +494.6     16.5, 227.3     M4 70%, M2 14%, M6 14%
stage 4, east pins  156.3      17%    +341.7     2.8, 74.9       M4 52%, M6 26%, M3 11%, M2 10%
=================== ========== ====== ========== =============== ==============================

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
walker         6     ``u_walker.group``                             383     178.0 (152.5 to 289.5)
Z read         7     ``u_hiz.s7_*``, the eight Z bank macros        434     245.1 (176.4 to 317.8)
Z test         8     ``u_hiz.s8_group``, ``u_hiz.u_bank*.           556     269.2 (184.9 to 379.2)
                     forward_word``
tile station   9     ``u_hiz.tiles``                                300     298.3 (219.4 to 399.7)
tile queue     10    ``u_fine.queue``, ``u_fine.tile_*``            2,891   339.7 (241.4 to 411.9)
============== ===== ============================================== ======= ==========================

============================== ========== ====== ========== =============== ==============================
segment (route_07)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ==============================
walker, Z read (estimate)      859.8      91%    +14.4      15.5, 68.7      M4 33%, M6 26%, M3 21%, M2 13%
Z read, Z test (estimate)      855.5      91%    +21.5      8.2, 59.4       M3 37%, M4 25%, M2 21%, M5 12%
Z test, tile station           657.0      70%    +224.9     32.1, 354.5     M4 33%, M3 31%, M2 14%, M5 14%
tile station, tile queue       804.7      85%    +61.7      22.0, 136.4     M4 31%, M3 24%, M6 20%, M2 14%
============================== ========== ====== ========== =============== ==============================

The first two segments hold the tile classification and the Z test. They are
mostly logic and keep the least slack of the bus. The worst path of the
second runs from ``u_hiz.s7_group`` to ``u_hiz.s8_group``. On route_07 the
first keeps the least slack of every bus.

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
setup          4     ``u_setup.record``                              401     120.5 (76.5 to 149.1)
store          5     ``u_prim_store.u_sram_0``, ``u_sram_1``         2       96.0 (90.3 to 101.8)
offer          5     ``u_prim_store.walk_record``                    381     153.5 (142.8 to 287.5)
walker         6     ``u_walker.group``, ``saved_*``, ``box_*``,     559     176.3 (149.4 to 289.5)
                     ``start_*``
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_07)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
setup, store (estimate)        435.9      46%    +407.7     14.0, 240.7     M5 29%, M6 24%, M4 19%, M3 15%
setup, offer                   351.7      37%    +501.9     42.1, 139.8     M4 38%, M6 27%, M5 15%, M3 12%
store, offer (estimate)        443.5      47%    +414.2     54.9, 87.1      M6 27%, M4 24%, M5 23%, M3 11%
offer, walker                  703.2      75%    +149.6     12.3, 194.5     M4 47%, M3 16%, M2 15%, M6 12%, M5 10%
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
specification places it, so the longest hop now runs from the free count in
the middle to the credit register. The compare, which is mostly logic, keeps
the least slack of the return.

============== ===== ================================================= ======= ==========================
station        edge  registers                                         members x (um)
============== ===== ================================================= ======= ==========================
east pins            ``ack_valid``, ``ack_seq``                        17      539.4
ack port       0     ``u_quad_out.ack_port_valid``, ``ack_port_seq``   17      523.3 (523.3 to 523.6)
compare        1     ``u_quad_out.held``, ``u_quad_out.compare``       80      438.6 (419.0 to 470.3)
middle         2     ``u_quad_out.retire_count``                       7       338.1 (337.2 to 339.8)
free count     3     ``u_prim_store.credit_grant``                     7       252.2 (242.4 to 257.3)
credit port    4     ``u_prim_in.prim_credit``                         7       59.1 (53.9 to 60.4)
west pins            ``prim_credit``                                   7       0.0
============== ===== ================================================= ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_07)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
east pins, ack port            176.3      19%    +219.2     12.3, 163.9     M6 50%, M5 20%, M4 15%, M7 10%
ack port, compare              814.4      86%    +43.8      15.8, 122.7     M3 34%, M4 26%, M6 15%, M2 14%
compare, middle                672.1      71%    +194.3     10.1, 38.2      M6 47%, M4 20%, M3 19%, M2 13%
middle, free count             335.9      36%    +522.1     12.2, 102.5     M4 69%, M6 18%
free count, credit port        389.7      41%    +486.5     43.5, 169.5     M4 48%, M6 37%
credit port, west pins         320.4      34%    +202.6     13.0, 194.3     M6 34%, M4 19%, M5 19%, M7 12%, M3 10%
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
copy                 ``u_ctx.copy_record``                                       401     90.8 (4.2 to 149.3)
sequencer            ``u_ctx`` write and read indices, addresses, phase and      52      255.3 (189.6 to 290.9)
                     slots
checkpoint           the replay window macros and the retire table registers     1,170   414.9 (155.6 to 503.8)
                     of ``u_quad_out``
save area            ``u_ctx.u_sram_0``, ``u_sram_1``                            2       30.1 (25.8 to 34.4)
reload               ``u_ctx.low_word``, ``u_ctx.high_word``                     401     85.5 (2.0 to 148.1)
============== ===== =========================================================== ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment (route_07)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
store, copy (estimate)             354.8      38%    +529.9     63.5, 0.0       M5 30%, M6 23%, M4 15%, M3 14%, M7 12%
copy, save area (estimate)         485.0      51%    +383.3     73.7, 228.6     M6 43%, M4 22%, M5 12%, M3 10%
sequencer, save area (estimate)    735.5      78%    +113.1     48.2, 335.6     M6 49%, M4 22%, M5 10%
sequencer, store (estimate)        680.8      72%    +150.9     51.5, 148.6     M6 72%, M4 16%
checkpoint, save area (estimate)   834.2      88%    +25.0      57.6, 253.6     M6 73%, M7 17%
save area, reload (estimate)       499.7      53%    +350.0     31.2, 154.5     M6 50%, M5 26%, M4 14%
reload, store (estimate)           551.7      59%    +297.0     18.4, 389.3     M6 36%, M5 25%, M4 15%, M3 12%
================================== ========== ====== ========== =============== ======================================

The header segment keeps the least slack of the bus. Its worst path runs in
one cycle from ``u_quad_out.head`` in the quad output to the write data of
``u_ctx.u_sram_0`` at the west end.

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
request        0     ``u_regs.request*``                                          21      274.1 (264.5 to 299.0)
control        1     ``depth_greater``, ``restore_command``, ``discard_command``  3       297.4 (296.8 to 298.5)
Z banks              the Z bank macros, ``forward_word``, ``u_hiz.s8_group``,     567     268.9 (176.4 to 379.2)
                     ``u_hiz.tiles_rejected``
sequencer            ``u_ctx`` phase, saved state and restore registers           35      275.6 (238.3 to 305.7)
sources              status and event registers of setup, input, store, Z,        58      209.3 (1.9 to 473.0)
                     quad output and sequencer
samples              ``u_regs`` status, count and event samples                   30      301.6 (295.4 to 308.0)
read-out             ``u_regs.reg_ack``, ``u_regs.reg_rdata``                     33      304.9 (299.4 to 310.0)
north pins           ``reg_ack``, ``reg_rdata``                                   33      293.2 (285.6 to 300.9)
============== ===== ============================================================ ======= ==========================

================================== ========== ====== ========== =============== ======================================
segment (route_07)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
north pins, request                183.3      19%    +168.2     2.7, 180.6      M4 48%, M2 26%, M3 22%
request, control                   435.3      46%    +438.3     9.8, 0.0        M3 47%, M4 35%
control, Z banks (estimate)        641.6      68%    +213.2     35.5, 233.5     M5 32%, M4 18%, M7 18%, M3 15%, M6 11%
control, sequencer                 465.3      49%    +415.1     13.7, 86.8      M6 36%, M4 27%, M3 17%, M2 13%
sources, samples                   568.2      60%    +279.0     70.6, 250.4     M4 38%, M6 31%, M3 11%
samples, read-out                  292.5      31%    +582.9     1.8, 50.0       M3 56%, M5 21%, M4 14%
read-out, north pins               149.7      16%    +256.8     1.9, 74.5       M4 41%, M3 27%, M2 20%
================================== ========== ====== ========== =============== ======================================

The worst path from the sources starts at ``u_prim_in.sender_credits`` in
the input unit.

Primitive input and quad bus
----------------------------

The primitive input and the quad bus are not buses with stations in the
architecture, but they meet the strip's two short edges with 257 bits each.
The quad port registers stand in the east column. The port registers of the
primitive input are not held, and on route_07 their mean lies east of the
save area, with single members as far east as the setup stage.

============== ===== =============================================== ======= ==========================
station        edge  registers                                       members x (um)
============== ===== =============================================== ======= ==========================
west pins            ``prim_valid``, ``prim_data``                   257     0.0
input port     0     ``u_prim_in.port_valid``, ``port_data``         257     57.2 (1.9 to 150.0)
setup          1     ``u_setup.valid1``, ``u_setup.s1_*``            344     102.1 (61.8 to 148.2)
block          12    ``u_fine.block``, ``block_valid``               128     460.5 (390.3 to 504.0)
number         13    ``u_quad_out.number_*``                         137     482.9 (413.3 to 505.1)
window         14    ``u_quad_out.window_*``, replay window macros   261     509.6 (474.5 to 520.4)
quad port      15    ``u_quad_out.quad_data``, ``quad_valid``        257     524.0 (523.2 to 526.8)
east pins            ``quad_valid``, ``quad_data``                   257     539.4
============== ===== =============================================== ======= ==========================

============================== ========== ====== ========== =============== ======================================
segment (route_07)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
west pins, input port          303.2      32%    +155.4     76.6, 226.6     M6 35%, M5 21%, M4 18%, M3 10%, M7 10%
input port, setup              836.3      89%    +38.0      16.4, 41.7      M4 28%, M6 27%, M3 18%, M2 13%, M5 12%
block, number                  528.0      56%    +328.0     30.8, 189.9     M3 29%, M2 26%, M4 22%, M6 21%
number, window (estimate)      622.7      66%    +228.9     63.0, 305.3     M5 32%, M4 25%, M6 14%, M7 13%
window, quad port (estimate)   515.5      55%    +364.5     20.3, 246.0     M4 43%, M2 30%, M6 13%, M3 11%
quad port, east pins           304.5      32%    +231.3     13.5, 203.4     M5 35%, M4 23%, M6 21%
============================== ========== ====== ========== =============== ======================================

The segment from the input port to setup keeps the least slack of the two
buses. It kept the least of every bus on route_06, and on route_07 the tile
bus from the walker to the Z read keeps less. Its worst path runs from
``u_prim_in.port_data`` into the first setup stage.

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
at ``SHIFT_PERIOD_PS``, 943 ps unless you give another value. The ports keep
their 3.0 ns shift budgets, which cannot fit 943 ps, so the ports are timed
only at 10 ns. The two sessions take about six minutes in all, and their
output goes to ``build/shift_timing/``.

OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1,
which leaves every register behind a clock gate untimed in shift mode. The
report therefore holds scan_en at 1 on the scan flops' SE pins only, and the
gates pass the clock as open gates do. With this, every chain is timed from
end to end. The report fails on a negative slack, on a kind of scan path
with no path, on a scan data pin without a timed path, or on a figure that is
not a number.

On route_07 the slack in ps was as follows. There were 16 paths from the scan
inputs, 13,048 between flops and 16 to the scan outputs, and every chain was
timed.

========= ====== ============= ============ ============= ========== ================
corner    check  scan_in to    flop to      last flop to  whole mode flop to flop
                 first flop    flop (10 ns) scan_out                 at 943 ps
========= ====== ============= ============ ============= ========== ================
SS        setup  +6,712.5      +9,633.9     +6,637.6      +5,998.9   +576.9
FF        hold   +12.6         +8.3         +100.9        +8.3       +8.3
========= ====== ============= ============ ============= ========== ================

The worst setup path between flops at 943 ps ends at
``u_ctx.low_word[235]``, and the worst hold path at
``u_prim_store.walk_record[101]``.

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

route_07 still departs from the plan in the ways below, and a later pass must
settle each of them. None is changed here.

- The port registers of ``prim_valid`` and ``prim_data`` stand east of the
  save area, some of them as far east as the setup stage, and the credit
  register stands in the west column. The interface guide registers every
  port next to its pin. Either room is found for these registers west of the
  save area without routing violations over it, or the specification and
  the interface guide state how far a west port register may stand from its
  pin.
- The save-area bus has no station beside the macros. The sequencer's
  address, enable and write data and the checkpoint header each cross to the
  save area in one cycle. Row RC-7 of the design review names the remedy, one register
  station beside the macros at the cost of a cycle for each copy word and
  reload read. A later pass must decide whether it is needed.
- Six segments keep less than 100 ps of setup slack. Five of them are the
  primitive input from its port registers to setup, the tile bus from the
  walker to the Z read and from there to the Z test, the tile bus into the
  tile queue, and the acknowledge compare. Each of these five is mostly
  logic rather than wire. A station on any of them costs a cycle of the
  first-quad or the acknowledge path, and each of these has one cycle in
  hand. The sixth is the checkpoint header into the save area, which fell
  from +95.0 ps on route_06 to +25.0 ps on route_07 and belongs to the
  save-area point above. Any change of placement or RTL must be measured
  again against these segments.

The whole sign-off run of route_07 passed, with a worst setup slack of +14.9
ps and a worst hold slack of +7.7 ps (FF) over the whole layout, so hold is
met on every bus segment. Sign-off gives no figure for each segment, so the
segment figures in this plan rest on the flow's extraction alone.
