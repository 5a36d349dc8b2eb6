West end of the strip
=====================

Three points at the west end stayed open after release 1.1: M6 over the
save area, the west port registers standing up to 150 um from their pins,
and the save-area bus without a station (row RC-7 of the design review and
the bus plan's open points). This record measures each of them on route_09 and on four
other arrangements of the west end, and gives the layout route_10 that
follows from them. The arrangements were built before the spare cells of
spares_01 joined the flow, and route_10 was built again with them.

Cause
-----

Over the save-area macros M1 to M4 are obstructed, M7 runs north to south
and M8 and M9 carry power, so M6 is the only horizontal signal layer. Both
macros face one channel, so the nets of both leave it across the eastern
macro, beside the nets of the west pins. ``make m6-crossing`` measures the
M6 demand from the route guides of global routing. On route_09 the eastern
macro's worst gcell column carries 892 M6 guides against 1,117 usable tracks,
and in 1,530 of its 4,410 gcells the guides take every usable track::

    m6: macro                            orient           x (um) tracks usable  worst   mean  share  cross full gcells
    m6: u_ctx.u_sram_0.u_macro           FN        9.07   25.79   1309   1117    589    576  52.7%    557    63 of 4263
    m6: u_ctx.u_sram_1.u_macro           N        34.40   51.12   1309   1117    892    870  79.9%    825  1530 of 4410

The power pairs take 192 of the 1,309 tracks over the macro. The
primitive input's port registers were not held, and the placer spread them
from 1.9 um to 148.5 um, some of them west of the save area, so that their
nets crossed it as well. Route_09's own placement routed clean after eleven
rounds of the detailed router. With four other placer seeds
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``, the flow otherwise unchanged), two
of five placements ended detailed routing with violations, all of them over
the eastern macro: 50 at seed 3, 44 of them on M6 between x 35.1 and 50.5 um,
and 61 at seed 4, 57 of them on M6 between x 34.4 and 48.6 um, 35 of these
shorts.

Variants
--------

Each variant was built from route_09's synthesis through global routing and,
but for west_inside, through detailed routing and the ECO stage, at
``NUM_CORES=8``. Route_09's
own scripts, built again this way, gave the same route guides and DEF as
route_09.

============ ===============================================================
run          west end
============ ===============================================================
route_09     both save-area macros face the shared channel, primitive input
             port registers free
west_inside  the primitive input and credit registers held in the 6 um
             column west of the save area
west_ports   the primitive input's port registers held in the west column
             east of the save area, with the credit register and the first
             attribute stage (``flow/stations.tcl``)
west_turned  the eastern save-area macro turned to face east (FN), the store
             moved 2.7 um east to keep an 8 um channel in front of its pins
west_both    west_turned and west_ports together
============ ===============================================================

Results at the default placement
--------------------------------

Demand is the worst gcell column's count of M6 guides over the macro, out of
1,117 usable tracks. The flow's clock slack is its own line at the end of
global routing. The other setup figures come from a session of the
place-and-route tool on the global-routed database, with the slow Liberty
alone and parasitics estimated from the global routes, and that session is
not part of the repository. The ECO figures are the flow's after its ECO
stage, with the routed parasitics. Sign-off's limit for the port registers'
clock arrival is 47.2 ps from the mean.

=========================================== ========== =========== ========== =========== ==========
figure                                      route_09   west_inside west_ports west_turned west_both
=========================================== ========== =========== ========== =========== ==========
M6 demand, eastern save-area macro          892        812         840        729         753
M6 demand, western save-area macro          589        877         509        469         479
nets crossing the eastern macro on M6       825        767         803        670         676
full gcells over the eastern macro          1,530      170         165        826         153
M6 demand, eastern store macro (of 622)     519        592         570        507         451
first global route overflow (gcell edges)   3          4           1          3           470
flow's clock slack, global routing (ps)     +15.4      -21.0       +18.8      +13.2       +12.7
hold buffers after global routing           949        839         614        855         1,016
worst setup slack, global routing (ps)      +12.2      -20.9       +12.2      +9.7        +8.6
input port to setup (ps)                    +12.2      -20.9       +12.2      +9.7        +16.0
header into the save area (ps)              +37.4      +22.6       +41.7      +42.6       +27.4
sequencer into the save area (ps)           +113.6     +94.4       +107.0     +68.9       +71.7
router violations after round 1             2,980      -           1,410      2,363       2,135
router rounds, final violations             11, 0      -           5, 0       7, 0        8, 0
router wall time (s)                        144        -           9          27          21
worst setup, hold after ECO (ps)            +21.2,     -           +20.9,     +15.6,      +14.4,
                                            +9.2                   +9.1       +9.3        +9.3
clock insertion after ECO (ps, limit 300)   291.8      -           290.7      -           288.2
sign-off setup at SS, hold at FF (ps)       +31.0,     -           +30.3,     -           -
                                            +8.8                   +8.7
port registers from mean, sign-off SS (ps)  33.0       -           27.3       -           -
=========================================== ========== =========== ========== =========== ==========

Turning the eastern macro takes its own nets off the crossing, but only 155
of the 825, where its 267 nets suggested about 260. Ten nets reach both
macros, and registers of the save-area bus stand west of the save area (from
1.9 um) and can draw others back across it. Held west of the save area, the
primitive input missed setup into the first setup stage, whose paths now all
cross the save area. The flow's global routing of west_inside ended::

    [INFO FLW-0009] Clock core_clk slack -21.018

The first global route of west_both overflowed at the north-west corner of
the save area, in the vertical layers beside the western macro and over its
top edge::

    [INFO GRT-9011] Tightest area (9.1, 79.8) (11.4, 82.1) um: 127% of what detailed routing can fill; 2.1% of the die is above 100%.

Placer seeds
------------

Each arrangement was placed with the placer's seeds 1 (the default) to 5 and
routed in detail. Demand and full gcells are those of the eastern save-area
macro, and setup is the estimate at global routing as above.

============ ====================== ============================= ====================== ===================
run          final router           M6 demand                     full gcells            worst setup (ps)
             violations
============ ====================== ============================= ====================== ===================
route_09     0, 0, 50, 61, 0        892, 832, 900, 895, 833       987 to 1,576           +2.7 to +24.2
west_ports   0, 0, 0, 0, 0          840, 810, 808, 807, 812       111 to 491             -2.9 to +16.5
west_turned  0, 0, 0, 0, 0          729, 715, 701, 715, 701       349 to 826             -8.7 to +15.3
west_both    0, 0, 0, 0, 0          753, 740, 717, 738, 684       50 to 153              +6.6 to +18.4
============ ====================== ============================= ====================== ===================

The first global route of west_both overflowed by 47 to 470 gcell edges in
every seed, that of west_ports by 1 to 60. The header segment into the save
area kept +24.6 to +60.4 ps on west_ports over the five seeds.

Fix
---

``flow/stations.tcl`` holds the 257 port registers of ``prim_valid`` and
``prim_data`` in the west column, 53.1 to 61.1 um, with the credit register
and the first attribute stage, one register for each of the 392 west pins.
The floorplan check now requires all 392 inside the column, and its moved
case places one of them at 150 um, which fails::

    FAIL west_port_registers: 392 registers, 1 outside 51.1 to 61.1 um u_prim_in.port_data\[0\]$_DFF_P_ at 150.0 um

The save-area macros keep their orientations. With the registers held, M6 is
no longer what limits the west end, so turning the eastern macro buys no
routing in any seed. It would cost a frozen orientation, a move of the
store and the overflow at the save area's north-west corner, and after the
ECO stage west_both kept 14.4 ps of setup slack where west_ports kept
20.9 ps.

route_10
--------

The commit of west_ports was rebased onto the spare cells of spares_01 and
built again from route_09's synthesis through the ECO stage, with
``make eco global-route``. Its first global route overflowed by one gcell
edge, and the detailed router ended with no violation after four rounds in
12 s. The spares_01 figures come from its own build, with the M6 demand
measured by ``make m6-crossing`` from its global-route database. Sign-off
ran its slack, clocks and electrical checks on route_10.

=========================================== ========== ========== ==========
figure                                      route_09   spares_01  route_10
=========================================== ========== ========== ==========
M6 demand, eastern save-area macro          892        861        838
M6 demand, western save-area macro          589        583        512
full gcells over the eastern macro          1,530      1,415      158
M6 demand, eastern store macro (of 622)     519        525        535
first global route overflow (gcell edges)   3          4          1
flow's clock slack, global routing (ps)     +15.4      +16.6      +19.1
router rounds, wall time (s)                11, 144    9, 71      4, 12
worst setup, hold after ECO (ps)            +21.2,     +22.1,     +29.1,
                                            +9.2       +9.2       +9.3
bus report, whole layout (ps)               +21.5      +22.5      +29.2
west pins to input port (ps)                +106.3     +98.0      +170.8
input port to setup (ps)                    +33.6      +32.4      +42.7
header into the save area (ps)              +77.9      +50.7      +81.6
sequencer into the save area (ps)           +111.6     +140.6     +158.5
clock insertion, clock report (ps)          291.8      268.3      272.1
worst port register from the mean (ps)      32.2       22.4       16.8
sign-off setup at SS, hold at FF (ps)       +31.0,     +32.0,     +35.5,
                                            +8.8       +8.8       +9.2
sign-off electrical check                   pass       pass       fail
=========================================== ========== ========== ==========

The save-area bus keeps no station. On route_10 ``make bus-report`` reads::

    bus:   sequencer > save_area        276/276     676.4    78.4   335.8   158.5   72%   21008  M2 4%, M3 7%, M4 15%, M5 18%, M6 47%, M7 9%
    bus:   checkpoint > save_area        23/276     760.3    63.1   203.9    81.6   81%    3530  M2 3%, M3 4%, M4 7%, M5 8%, M6 62%, M7 15%
    bus: worst setup slack of the whole layout 29.2 ps

The header segment has kept between +50.7 and +81.6 ps over the last three
layouts, and +24.6 ps at the least over the placer seeds at global routing.
A station would cost a cycle for each copy word and reload read and an RTL
change, which that margin does not call for.

What failed
-----------

Sign-off's electrical check fails on route_10 at one west input::

    fail slew/func/SS: 2 pins over; worst u_prim_in.port_data[49]$_DFF_P_/D 0.3705 ns (at most 0.32), hold25944/Y 0.3693 ns (at most 0.32)

The hold repair after global routing put a HB1xp67 hold buffer at (3.1,
84.8) um, beside the pin's input buffer, and it drives the 52 um wire across
the save area to the register at (55.7, 67.8) um. Its estimate on the global
routes met the limit. A trial that added ``repair_design -slew_margin 10``
after the hold repair of ``flow/route_repair.tcl`` left 365.5 ps on the same
pin, so it is not part of this change, and that file lies outside it. The
pre-spares build west_ports passed the same check with a worst slew of
223.8 ps.

The buffer came from the hold repair of the ECO stage, not from that after
global routing. The flow's own stages set the list of cells not to use, but
the ECO stage is a script of its own and did not, so its repair took
HB1xp67. Commit 224bae0 sets the list there. Its build route_11 inserted 34
ordinary hold buffers in that stage, and sign-off's electrical check passed
on it with every other check of the release (see "Release 1.2").

What was not checked
--------------------

- On west_ports and route_10 only sign-off's slack, clocks and electrical
  checks ran (``signoff run signoff/vrast.toml --only slack,clocks,electrical``).
  Slack and clocks passed on both, and electrical passed on west_ports and
  failed on route_10. DRC,
  LVS, IR drop, power, the gate-level simulations, equivalence and the
  other checks did not, and the hand-off views were not written again.
- Only the default placement of each variant reached the ECO stage. The
  other seeds stop after detailed routing, and their setup figures are
  estimates on the global routes. The variants and seeds were built without
  the spare cells, and route_10 alone with them.
- west_inside was not routed in detail, since it missed setup at global
  routing.
- The seed study varies only the global placer's seed. The earlier layouts
  of release 1.1 that left M6 shorts were not rebuilt.
