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

Every figure in this plan comes from run route_06, the final layout (commit
7b1f980 after the ECO stage). The bus figures are measured by
``make bus-report`` and the shift figures by ``make shift-timing`` (see
Measuring the figures).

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
attribute pipe                128               4 + pins  539.4      +230.9 ps
tile bus                      398, then 319     5         161.7      +19.8 ps
record bus                    401               4         80.3       +154.3 ps
acknowledge-to-credit return  17, then 7        5 + pins  539.4      +70.0 ps
save-area bus                 256               6         384.8      +95.0 ps
register distribution         3 out, 30 back    7 + pins  95.6       +168.1 ps
primitive input               257               2 + pins  102.1      +13.2 ps
quad bus                      257               4 + pins  79.0       +227.6 ps
============================= ================= ========= ========== ============

The record bus, the register distribution, the primitive input and the quad
bus stay under a quarter of the strip between their station means. Single
members reach further, as the sections below show. The worst setup slack of
the whole layout in the same session is +8.9 ps.

Station columns
^^^^^^^^^^^^^^^

The flow holds the attribute stages, the credit register and the port
registers of the east edge in columns that run the full height of the core.
A column keeps its registers inside it but does not keep other cells out,
and repair and clock buffers are placed freely. The west column stands just
east of the save area and the east column just east of the replay window,
both clear of the macros' 2 um halo. The column bounds and register counts
below are those that the flow printed when it placed route_06.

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
route_06 every stage lies inside its column. Each segment between two stages
is a chain of repeaters, mostly on M4 and M6, and takes at most about half
the period.

============== ===== ========================== ======= ==========================
station        edge  registers                  members x (um)
============== ===== ========================== ======= ==========================
west pins            ``attr_in``                128     0.0
stage 1        0     ``u_attr_pipe.stage1``     128     56.8 (53.9 to 60.3)
stage 2        1     ``u_attr_pipe.stage2``     128     179.8 (176.9 to 183.5)
stage 3        2     ``u_attr_pipe.stage3``     128     361.1 (357.8 to 362.6)
stage 4        3     ``u_attr_pipe.stage4``     128     525.7 (523.2 to 527.9)
east pins      4     ``attr_out``               128     539.4
============== ===== ========================== ======= ==========================

=================== ========== ====== ========== =============== ==============================
segment (route_06)  delay (ps) share  slack (ps) wire, repeaters layers
=================== ========== ====== ========== =============== ==============================
west pins, stage 1  213.9      23%    +230.9     14.2, 199.7     M4 29%, M2 26%, M6 19%, M5 14%
stage 1, stage 2    489.4      52%    +354.8     15.3, 342.3     M6 45%, M4 43%
stage 2, stage 3    457.1      48%    +385.9     25.1, 302.0     M4 66%, M6 18%, M2 12%
stage 3, stage 4    391.1      41%    +474.5     19.0, 239.5     M4 68%, M6 16%, M2 14%
stage 4, east pins  156.3      17%    +341.7     2.6, 78.9       M4 52%, M6 25%, M3 11%, M2 10%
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
segment (route_06)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ==============================
walker, Z read (estimate)      847.0      90%    +27.0      19.9, 141.7     M4 31%, M6 31%, M3 18%, M2 13%
Z read, Z test (estimate)      854.2      91%    +19.8      4.2, 93.9       M3 38%, M4 23%, M2 21%, M5 11%
Z test, tile station           660.3      70%    +221.3     32.3, 355.9     M4 34%, M3 31%, M2 14%, M5 14%
tile station, tile queue       812.5      86%    +55.2      20.7, 110.1     M4 31%, M3 24%, M6 19%, M2 14%
============================== ========== ====== ========== =============== ==============================

The first two segments hold the tile classification and the Z test. They are
mostly logic and keep the least slack of the bus. The worst path of the
second runs from ``u_hiz.s7_group`` to ``u_hiz.s8_group``.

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
segment (route_06)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
setup, store (estimate)        425.1      45%    +418.0     13.6, 232.9     M5 29%, M6 24%, M4 19%, M3 15%
setup, offer                   351.0      37%    +502.6     34.8, 134.7     M4 38%, M6 26%, M5 15%, M3 11%
store, offer (estimate)        446.1      47%    +412.2     49.1, 83.7      M6 27%, M4 24%, M5 23%, M3 12%
offer, walker                  686.1      73%    +154.3     13.8, 159.1     M4 47%, M3 16%, M2 15%, M6 13%, M5 10%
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
segment (route_06)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
east pins, ack port            179.8      19%    +216.1     13.9, 165.8     M6 50%, M5 19%, M4 15%, M7 11%
ack port, compare              799.0      85%    +70.0      25.2, 95.3      M3 37%, M4 26%, M2 13%, M6 11%
compare, middle                675.7      72%    +191.1     10.1, 53.5      M4 36%, M3 27%, M6 20%, M2 16%
middle, free count             339.2      36%    +518.9     12.0, 102.3     M4 78%
free count, credit port        404.4      43%    +472.7     47.4, 182.6     M4 49%, M6 36%
credit port, west pins         331.7      35%    +189.0     19.5, 240.1     M6 30%, M4 22%, M3 18%, M5 16%, M7 10%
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
segment (route_06)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
store, copy (estimate)             355.1      38%    +530.3     63.5, 0.0       M5 29%, M6 22%, M3 15%, M4 15%, M7 12%
copy, save area (estimate)         498.3      53%    +368.1     27.4, 341.2     M6 45%, M4 21%, M5 10%
sequencer, save area (estimate)    735.0      78%    +114.3     56.5, 369.3     M6 50%, M4 21%, M5 10%
sequencer, store (estimate)        680.3      72%    +152.3     47.5, 151.5     M6 71%, M4 17%
checkpoint, save area (estimate)   765.1      81%    +95.0      66.2, 215.3     M6 67%, M7 14%
save area, reload (estimate)       490.8      52%    +358.9     37.4, 143.8     M6 49%, M5 25%, M4 14%
reload, store (estimate)           539.3      57%    +308.9     19.7, 376.1     M6 35%, M5 24%, M4 16%, M3 12%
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
segment (route_06)                 delay (ps) share  slack (ps) wire, repeaters layers
================================== ========== ====== ========== =============== ======================================
north pins, request                183.2      19%    +168.1     2.0, 181.2      M4 49%, M2 25%, M3 22%
request, control                   433.2      46%    +439.8     10.4, 0.0       M3 51%, M4 33%, M2 10%
control, Z banks (estimate)        638.6      68%    +216.2     32.7, 263.6     M5 33%, M7 18%, M4 17%, M3 14%, M6 12%
control, sequencer                 452.8      48%    +428.2     18.8, 90.9      M4 33%, M6 23%, M3 19%, M2 18%
sources, samples                   603.0      64%    +242.3     54.1, 247.4     M4 36%, M6 36%, M3 10%
samples, read-out                  289.7      31%    +585.6     1.7, 50.2       M3 59%, M5 18%, M4 14%
read-out, north pins               151.4      16%    +256.1     2.5, 73.3       M4 47%, M3 27%, M2 19%
================================== ========== ====== ========== =============== ======================================

The worst path from the sources starts at ``u_prim_in.sender_credits`` in
the input unit.

Primitive input and quad bus
----------------------------

The primitive input and the quad bus are not buses with stations in the
architecture, but they meet the strip's two short edges with 257 bits each.
The quad port registers stand in the east column. The port registers of the
primitive input are not held, and on route_06 their mean lies east of the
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
segment (route_06)             delay (ps) share  slack (ps) wire, repeaters layers
============================== ========== ====== ========== =============== ======================================
west pins, input port          299.0      32%    +163.0     65.1, 233.9     M6 31%, M5 22%, M4 21%, M3 11%
input port, setup              848.7      90%    +13.2      26.6, 110.2     M4 28%, M6 23%, M3 18%, M2 15%, M5 11%
block, number                  538.6      57%    +318.3     33.7, 197.3     M3 29%, M2 26%, M4 22%, M6 21%
number, window (estimate)      623.8      66%    +227.6     70.8, 297.6     M5 32%, M4 26%, M6 14%, M7 14%
window, quad port (estimate)   487.2      52%    +392.9     20.1, 220.2     M4 44%, M2 29%, M6 13%, M3 11%
quad port, east pins           295.5      31%    +240.6     12.7, 191.8     M5 34%, M4 23%, M6 21%
============================== ========== ====== ========== =============== ======================================

The segment from the input port to setup keeps the least slack of every bus
on route_06. Its worst path runs from ``u_prim_in.port_data`` into the first
setup stage.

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

On route_06 the slack in ps was as follows. There were 16 paths from the scan
inputs, 13,048 between flops and 16 to the scan outputs, and every chain was
timed.

========= ====== ============= ============ ============= ========== ================
corner    check  scan_in to    flop to      last flop to  whole mode flop to flop
                 first flop    flop (10 ns) scan_out                 at 943 ps
========= ====== ============= ============ ============= ========== ================
SS        setup  +6,721.1      +9,591.9     +6,657.1      +6,003.4   +534.9
FF        hold   +21.0         +7.1         +97.8         +7.1       +7.1
========= ====== ============= ============ ============= ========== ================

The worst setup path between flops at 943 ps ends at
``u_prim_in.port_data[22]``, and the worst hold path at
``u_prim_store.walk_record[199]``.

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

route_06 still departs from the plan in the ways below, and a later pass must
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
- Five segments keep less than 100 ps of setup slack. They are the primitive
  input from its port registers to setup, the tile bus from the walker to
  the Z read and from there to the Z test, the tile bus into the tile queue,
  and the acknowledge compare. Each is mostly logic rather than wire. A
  station on any of them costs a cycle of the first-quad or the acknowledge
  path, and each of these has one cycle in hand. Any change of placement or
  RTL must be measured again against these segments.
- A sign-off run of route_06 must confirm these figures and give hold on the
  bus segments.
