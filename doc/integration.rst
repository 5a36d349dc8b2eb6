Vandalia-RAST integration notes
===============================

Vandalia-RAST is the raster engine of one graphics cluster, and the cluster
top carries one copy of it. The GPU has twelve clusters, so the same views
serve twelve placements of the block. This guide is for you as the cluster
integrator. It gives what the top must provide and what it may assume about
the hardened block ``vrast``: its outline and pins, its clock, the port
budgets, reset, scan, supplies, keep-outs and the views that are handed off.
The ports and registers themselves are described in the interface guide
(Vandalia-RAST interface), and the design in the specification
(Vandalia-RAST specification).

Outline and neighbours
----------------------

The block is a 6:1 rectangle, frozen at RTL freeze. Its long north and south
edges face the two shader-core rows of the cluster, and its short edges face
the primitive sender (west) and the pixel dispatcher and interpolator (east).

=================== ==================================================
item                value
=================== ==================================================
die                 539.460 x 89.910 um (48,503 um2)
core                537.300 x 87.750 um, 1.08 um inside the die
origin              the die's south-west corner at (0, 0)
orientation         as drawn (R0), west edge facing the primitive sender
=================== ==================================================

The views were checked in this orientation only. The pins lie on the
block's own routing tracks, so place each copy on the top's track grid.

Pins
----

Signal pins stand on three edges. The document Vandalia-RAST pin order gives
every pin with its layer and its offset from the die's south-west corner, and
it is generated from the final layout.

=========== ============ ====== ================================================
edge        layers       pins   ports
=========== ============ ====== ================================================
west        M4 and M6    392    ``prim_*``, ``attr_in``
east        M4 and M6    403    ``quad_*``, ``ack_*``, ``attr_out``
north       M5           120    ``clk``, ``rst_n``, ``reg_*``, ``preempt_*``,
                                ``scan_*``
south       none         0
=========== ============ ====== ================================================

Pins on the short edges alternate between M4 and M6 from south to north. The
clock pin stands at the middle of the north edge.

Clock
-----

``clk`` is the only clock. It runs at 943 ps in the functional mode and at
10 ns in scan shift. The block's tree is built and propagated, so the top
must treat the block's clock pin as a sink with the latency below and
balance its own tree to it.

The block's clock latency is the time from the clock edge to each clock pin
inside the block. The table gives it at the slow corner for eco1_04, the
layout of release 1.5, from that layout's sign-off run and ``make
clock-latency`` on that run. The earliest and the latest figure bound every
register and SRAM clock pin. The mean is the figure that sign-off reports as
the block's clock latency, and every port budget counts from it.

======================== ========== ============================================================
figure                   SS         clock pin
======================== ========== ============================================================
earliest, early arrival  240.8 ps   ``u_quad_out.g_slot_group[5].group_last[124]$_DFFE_PP_/CLK``
mean, midway arrival     270.2 ps   mean of all 13,188 registers
latest, late arrival     308.7 ps   ``u_ctx.copy_record[26]$_DFF_P_/CLK``
======================== ========== ============================================================

Every figure of the table is timed under these conditions.

- The corner is SS, with the slow Liberty of the cells and the typical view
  of the SRAMs.
- The parasitics are sign-off's own extraction of the final layout, with the
  kit's single set of extraction rules.
- Cells and wires are derated by 0.95 for the early arrival and by 1.05 for
  the late one, as the functional constraints set. The midway arrival is the
  mean of the two at each pin.
- The edge is ideal at the input of a ``BUFx4_ASAP7_75t_R`` that drives
  ``clk``, as the constraints and sign-off assume. That buffer and the
  transition that it gives the pin make every figure 17 to 19 ps later than
  an ideal edge at the pin would.
- The tree counts from the pin through the wire, every buffer, the 49 clock
  gates and every net to the clock pins. The clock gates are stages of the
  tree, not its sinks.
- The sinks are the clock pins of the 13,188 registers and of the 16 SRAMs.
  The SRAMs lie inside the span, and the mean counts the registers only, as
  sign-off does.

At TT and FF the same run gives a mean of 202.8 ps and 165.5 ps. At SS the
layout of release 1.4 (eco1_03) had a mean of 267.0 ps, that of release 1.3
(eco1_02) 258.6 ps, that of release 1.2 (eco1_01) 256.6 ps and that of
release 1.1 (route_09) 262.3 ps, and release 1.0's was about 30 ps earlier
than release 1.1's, so rebalance a top that was built to an earlier release.

Balance your tree so that the block's mean arrival meets the arrival at
your own registers. With a ``BUFx4_ASAP7_75t_R`` as your last buffer, the
block's registers arrive on average 270.2 ps after the edge at that buffer's
input. A stronger buffer or a shorter wire to the pin makes them arrive a
little earlier. The span from the earliest to the latest pin is what flat
timing of the top sees with these derates, and it is not a target for
balancing.

The timing models and the clock report give other spans for the same tree,
under the conditions that the table lists for eco1_04 at SS. The span above
and the model's end at the same latest pin. The model's earliest pin is
``u_quad_out.skid_beat[218]$_DFFE_PP_/CLK``, which sign-off's extraction
times 0.3 ps after the earliest pin above, so the two spans differ in their
conditions alone. The clock report's span holds the midway arrivals of the
registers only.

=================== ===================== ===================== =====================
condition           latency above         timing model          clock report
=================== ===================== ===================== =====================
span                240.8 to 308.7 ps     239.5 to 278.3 ps     258.4 to 284.2 ps
figure at each end  early and late        early and late        midway
parasitics          sign-off's extraction SPEF view             flow's SPEF
derate              0.95 and 1.05         none                  0.95 and 1.05
``clk`` driven by   ``BUFx4_ASAP7_75t_R`` a 20 ps transition    ``BUFx4_ASAP7_75t_R``
sinks               registers and SRAMs   registers and SRAMs   registers
=================== ===================== ===================== =====================

The early and the late arrival at one pin differ by more than the derate.
The timer takes the lower end of each clock pin's capacitance range in the
Liberty for the early arrival and the upper end for the late one. On
eco1_04, even without a derate, the two lie 14.4 ps apart at the earliest
pin and 16.0 ps apart at the latest. Against the model's 20 ps transition,
the constraints' driver makes every arrival about 12 ps later. Sign-off's
extraction times the tree later than the flow's SPEF and the SPEF views,
which agree with each other, by 1.1 ps at the registers' mean and by 1.9 ps
and 2.3 ps at the two ends of the span.

The timing models carry the tree from the clock pin as two arcs,
``min_clock_tree_path`` and ``max_clock_tree_path``, over the transition at
the pin. Their delays are nominal, timed with the SPEF view, as the Liberty
check shows (see Views). A timer that reads a model adds these arcs to the
top's latency at the pin without the top's derates, so a top reads a
narrower span through the model than the one above. Balance to the mean
above, and time the paths into and out of the block with the model's data
arcs, which the top's derates do reach.

``make signoff`` ends each level with ``make clock-latency``, which times
that level's final layout with the parasitics of its sign-off run and writes
these figures with their clock pins, for the released layout to
``build/clock_latency_eco1.txt``. Run alone, ``make clock-latency`` writes
``build/clock_latency.txt``, and ``SIGNOFF_RUN`` names another sign-off run
folder.

Port budgets and hold
---------------------

The budgets of every port stand in the interface guide (Ports). They are
counted from the mean clock arrival of the block's registers (Clock), and
they assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every
output drives 4 fF. A stronger driver or a lighter load only helps. The wire
from the top's driver to the pin counts against the budget.

Every input and output has a minimum delay of 0 ps. Hold at the block's
ports is therefore met inside the block for any top path whose delay is at
least 0 ps after the clock, with the specification's hold uncertainty of 8 ps.

Keep a further hold margin of 6 ps at the top on paths into and out of the
block. The timing models agree with flat timing of the routed block within
0.5 ps on every figure that the Liberty check compares (see Views), so the
margin does not cover the models. It covers the top's own clock tree, which
drives the block's clock pin with another slew than the block alone sees. Hold paths inside a hardened block have been seen
to read 4 to 6 ps worse in flat timing of a whole top than in the block
alone. The block's own hold at FF in sign-off is 8.6 ps (eco1_04).

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 8 cycles of
``clk``. The block registers it at the pin and spreads it in two more
pipelined stages, so it leaves reset three cycles after ``rst_n`` rises. The
pixel dispatcher shares the reset. It drops every unacknowledged beat and
sends no acknowledge until it has taken a beat after reset, as the
specification describes (Clocking, reset and test).

Scan
----

Every flop is a scan flop in 16 chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. The chains hold 825 or 824 flops each (13,188 in all) and
are stitched by location along the strip. Each scan flop passes on the
complement of what it holds, so a chain inverts at every flop. The layout's
chain file lists every flop of every chain in shift order.

Hold ``scan_en`` low in the functional mode. For scan shift, raise it and
clock ``clk`` at 10 ns. ``scan_en`` reaches the flops and the clock gates
through a buffer tree of its own. In shift every port, ``scan_en`` among
them, has a budget of 3.0 ns and a minimum delay of 0 ps, counted from the
mean clock arrival as in the functional mode (Port budgets and hold).

The constraints of both modes hold ``scan_en`` constant, so neither mode
times its changes. ``make shift-timing`` times them at the shift period, setup at SS
and hold at FF, from ``scan_en`` to the SE pin of every scan flop and to the
test pin of every clock gate, with no case analysis on ``scan_en`` or on those
pins. It fails when any of these pins has no timed path from ``scan_en``, or
when a slack is negative or not a number. The check assumes that the edge
after a change of ``scan_en``, the capture edge after it falls or the first
shift edge after it rises, comes a whole shift period after the edge that
launched the change. At a clock gate, hold is the gating check against the
rising edge at the gate. A change inside its hold time would cut short the
clock pulse of every register behind the gate. The minimum delay of 0 ps
covers this check as long as ``scan_en`` changes no earlier than the clock at
the mean arrival, as for every input.

The table gives the worst slacks that ``make shift-timing`` reports for
eco1_04, the released layout, at the shift period of 10 ns, with the budgets
above. Every slack is positive.

====================================== =========== ============ ===========
path                                   endpoints   setup, SS    hold, FF
====================================== =========== ============ ===========
``scan_in`` to the first flop          16          6,693.9 ps   14.6 ps
flop to flop through the scan input    13,172      9,519.9 ps   9.0 ps
last flop to ``scan_out``              16          6,596.5 ps   90.0 ps
``scan_en`` to ``scan_out``            16          3,533.6 ps   107.3 ps
``scan_en`` to the SE pin of a flop    13,188      6,340.5 ps   52.9 ps
``scan_en`` to the test pin of a gate  49          6,286.8 ps   111.3 ps
====================================== =========== ============ ===========

The same report times the paths from flop to flop through the scan input at
the functional period of 943 ps as well, with a worst setup slack of
462.9 ps at SS and a worst hold slack of 9.0 ps at FF.

Each ``scan_out[i]`` is gated by ``scan_en`` and is low whenever ``scan_en``
is low, so a four-state reset check at the cluster top sees it known and low
after reset. Each gate reads ``scan_en`` from the nearest net of that tree,
and the path from ``scan_en`` to ``scan_out`` is combinational. Give it both
shift budgets in the same 10 ns cycle, as the interface guide's section Scan
says.

Spare cells
-----------

The layout carries spare cells, so that a fix after tape-out can be made on
the metal and via layers alone and every copy of the block keeps its base
layers. They stand in 57 clusters of 20 cells (1,140 cells, 133 um2), spread
along the whole strip on three bands, beside each end's port registers and
along the north edge's pins. Every standard cell has a cluster within 40 um,
and the cells in the macro channels within 55 um. The specification's
section Spare cells derives the content, pitch and count.

====== ====================== =========================
kind   cell                   per cluster
====== ====================== =========================
inv    INVx2                  2
buf    BUFx2                  2
nand2  NAND2x1                2
nor2   NOR2x1                 2
and2   AND2x2                 2
or2    OR2x2                  1
aoi21  AOI21x1                1
oai21  OAI21x1                1
aoi22  AOI22x1                1
oai22  OAI22x1                1
ao22   AO22x1 (a multiplexer  1
       with an inverter)
xor2   XOR2x1                 1
dff    DFFHQNx1, LVT          2
tie    TIELOx1                1
====== ====================== =========================

.. figure:: ../runs/release_1_5_spares.png

   Spare-cell clusters of eco1_04, the released layout of release 1.5, each
   marked by a dot. The eight red clusters hold the spares that ECO 1 uses.

Every input of a spare, the flops' clocks included, is tied low, and every
output is open, so the spares draw only leakage. A metal-only ECO keeps the
outline, the pins and their order, the placement and the clock tree, so the
LEF abstract stays valid for the top. The netlists, parasitics and timing
models of the ECO's layout are handed off again.

The released layout is that of ECO 1, which gates ``scan_out`` with
``scan_en`` through 16 spare AND2 cells of eight clusters, one for each
chain. Its changes stand on the metal and via layers alone, and 1,124 spares
stay free for later ECOs, 98 of them AND2 cells. The ECO routes 48 nets
again and no other net's wires change, so sign-off counts 48 nets whose
wires changed.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS. Its pins are the straps of its grid on
M9 (north to south, 1.6 um wide, one strap of each net every 6 um) and on M8
(east to west, 1.6 um wide, one strap of each net every 10.8 um). The
specification's section Power grid gives every layer of the grid.

The block's IR figure assumes that the cluster's bumps land on every M9 strap
at y 20 um and y 70 um, 50 um apart along the strap. With that feed the
block's worst static drop at the slow corner is 1.29% on VDD and 1.44% on VSS
(eco1_04), against a limit of 3% for the two levels together. Keep the
cluster grid's own drop to the bumps below 1.56% of the supply. With fewer
bumps the block's own drop grows, because its M9 straps then carry the
current further.

Power
-----

Sign-off reads the block's power with the bench's workload at SS in the
functional mode, from the final netlist and its extracted parasitics.
Release 1.1 gates the clocks of the SRAMs and of most register banks, as the
specification describes in its section Clock gating.

============================================ ============ ============ ============ ============ ============ ============
part (mW)                                    release 1.0  release 1.1  release 1.2  release 1.3  release 1.4  release 1.5
============================================ ============ ============ ============ ============ ============ ============
macros, the specification's figures          48.0         48.0         48.0         48.0         48.0         48.0
macros, SRAM Liberty                         47.8         14.5         14.5         13.3         13.3         12.1
registers                                    13.3         5.9          6.0          5.9          5.9          5.9
clock network                                5.8          2.6          2.6          2.4          2.4          2.6
combinational                                6.4          7.1          6.6          7.0          7.0          6.6
spare cells                                  none         none         0.003        0.003        0.003        0.003
total                                        121.3        78.1         77.6         76.6         76.7         75.2
============================================ ============ ============ ============ ============ ============ ============

Release 1.0 is route_07, release 1.1 is route_09, release 1.2 is eco1_01,
release 1.3 is eco1_02, release 1.4 is eco1_03 and release 1.5 is eco1_04.
The spare cells draw only leakage. The SRAM Liberty of the kit charges clock
energy on every edge of a macro's clock pin, and most of the saving comes
from edges that the gates now stop. A compiled SRAM's own model may charge an
idle edge less, so the SRAM part of the saving, 33.3 mW, is an estimate. The
specification's per-macro figures are added to every macro whether it is
used or not.

Keep-outs
---------

The block routes signals on M1 to M7 over its whole core, and its LEF
abstract blocks those layers there. M8 and M9 carry the block's supply
straps, so the top can reach the block only through its edge pins and its
supply straps. The south edge has no pins. Leave the rows of the shader cores
outside the die.

Estimates and differences
-------------------------

The SRAM macros of the kit have a typical timing view only. Every path
through them is timed with that view at every corner and derated by a
further 10%, and their power is the value that their Liberty states. Timing
and power through the SRAMs are therefore estimates.

The block differs from the requirements in one point. The requirements list
Z bounds among the state that a capture saves, and the block saves none. The
store is cleared at every restore and the checkpoint tile is not tested
again, so saved bounds would never be read. The cost is throughput only.
After a restore, each tile that the preempted context's earlier bounds would
have rejected is rasterized and sent, until the context's own tiles refill
the store, and the per-pixel depth test downstream discards its quads. The
specification gives the reason in its section Capture.

Views
-----

``make views`` builds every view from the final layout into
``build/views/``. The final layout is that of ECO 1, the released one, so the
views include its ``scan_out`` gates. ``make signoff`` builds them after the
ECO's own layout checks and before its whole sign-off run. The LEF abstract and the three timing
models are also committed in ``views/``, and the sign-off run fails unless
they equal the ones just built. The GDS, the netlists, the SPEF and the SDC
are built only. Each view says in its first line that it is generated and by
which make target.

=============== ====================== =========== ==============================
view            make target            corner      file
=============== ====================== =========== ==============================
GDS             ``make views``         all         ``build/views/vrast.gds``
netlist         ``make views``         all         ``build/views/vrast.v``
netlist for LVS ``make views``         all         ``build/views/vrast_pg.v``
SPEF            ``make views``         SS, TT, FF  ``build/views/vrast_SS.spef``
                                                   and the other corners
SDC             ``make views``         all         ``build/views/vrast_func.sdc``,
                                                   ``build/views/vrast_shift.sdc``
LEF abstract    ``make views``         all         ``views/vrast.lef``, committed
Liberty         ``make views``         SS, TT, FF  ``views/vrast_SS.lib`` and the
                                                   other corners, committed
pin order       ``make pin-order``     all         doc, Vandalia-RAST pin order
bus plan        ``make bus-report``    SS          doc, Vandalia-RAST bus plan
=============== ====================== =========== ==============================

``make views-commit`` copies the abstract and the timing models into
``views/`` after a change of the layout.

Netlists
~~~~~~~~

``vrast.v`` holds every cell that carries a signal, and leaves out the fill,
decap and tap cells. ``vrast_pg.v`` holds every cell, those too, with its
supply pins connected to VDD and VSS, for LVS of the top.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so the three SPEF files come from
one extraction of the final layout and differ only in their first line. The
sign-off run extracts the layout on its own, so its figures differ a little
from timing with the SPEF views.

Constraints
~~~~~~~~~~~

The SDC views hold the clock, the port budgets, the case analysis of each mode
and the derates, and they name no port driver or load, which the top gives.
Every port budget counts from the clock arrival at one register,
``u_fine.g_entry[5].entry[147]$_DFFE_PP_/CLK``, which the views' SDC writer
picks as the register nearest the mean arrival of all registers at every
corner. With the SPEF views and the constraints' driver on ``clk`` it
arrives at 269.3 ps at SS, 201.2 ps at TT and 164.0 ps at FF, within 0.2 ps
of the registers' mean at each corner (eco1_04). Sign-off's extraction puts
the mean a little later, as the section Clock gives. The shift mode counts
from another register of the same kind, named in its file.

The derates are 5% on every cell and wire, early and late, and a further 10%
on the SRAMs, whose kit view is typical only.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that reads only its own corner's
cells, from the routed layout, the SPEF view and the functional SDC view. A
model written with several corners loaded has been seen to take the slow
corner's clock-to-output at the fast one, which hides hold at the top. The
SDC that the models are written from names no driver on the clock port,
since that driver's delay would otherwise be counted into every arc.

The functional SDC holds ``scan_en`` low, so the models give ``scan_out`` as
constant low and carry no arc to it. Time the scan outputs in scan shift with
the netlist, the SPEF views and the shift SDC view. That view holds
``scan_en`` high by case analysis, so it times the chains' ends but not the
path from ``scan_en`` through the gates to ``scan_out``. Time that path with
the case on ``scan_en`` removed, as the project's shift timing does. It takes
about 0.44 ns inside the block at SS (eco1_04).

The models hold timing only. They carry no power data, and their area
attribute is the sum of the areas of the block's instances, 25,202 um2, not
the die's. Take the block's power from sign-off, as the section Power gives,
and its size from the LEF abstract.

The models' delay arcs carry no global derate. Apply the top's own derates of
5%, early and late, to the block as to any other cell, as the sign-off
corners do. The models' clock tree arcs carry none either, and the top's
derates do not reach them (Clock). The models give a minimum period for
``clk`` of 916.2 ps at SS, 727.6 ps at TT and 639.0 ps at FF (eco1_04).

The Liberty check compares each model with flat timing of the routed
netlist and its SPEF view at the same corner, both with the SDC view's clock,
case analysis and derates, every input driven by a 20 ps slew and every
output loaded with 4 fF. For a sample of 17 inputs and 11 outputs on all
three edges, and for the clock pin, it compares the earliest and latest
arrival that each input allows, each output's earliest and latest time after
the clock, each pin's capacitance and the clock tree's earliest and latest
clock pin. The clock tree is compared without derates on the flat side,
since the model's clock tree arcs are nominal.

Every time may differ by at most 2 ps. The bound lies well inside the hold
margin that the top keeps, and is a quarter of the specification's hold
uncertainty of 8 ps. Capacitances may differ by at most 0.05 fF. The models
interpolate their tables between the points at which they were written, and
on eco1_04 the worst difference is 0.49 ps, on the early output of
``quad_valid`` at SS.

The place-and-route tool times the inputs of a gate that carry one signal as
switching together, and sign-off's timer times each input on its own. The
models are written with that setting off, so that they follow sign-off. With
it on, the models of route_08 read the latest arrival of ``quad_ready`` up to
4.0 ps earlier than flat timing, through an OA331 gate of the east port's
enable whose three inputs carry that port's signal.
