Vandalia-RAST integration notes
===============================

Vandalia-RAST is the raster engine of one graphics cluster, and the cluster
top carries one copy of it. This guide is for you as the cluster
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
balance its own tree to it. The latency is the mean clock arrival at the
block's port registers, which is also the point that every port budget
counts from.

=========== ======================== ================================
corner      latency to balance to    latest register (insertion)
=========== ======================== ================================
SS          230.8 ps                 245.3 ps
TT          175.2 ps
FF          144.7 ps
=========== ======================== ================================

The latencies come from the sign-off run of route_07, and the insertion at
SS from the clock report of the same layout.

Port budgets and hold
---------------------

The budgets of every port stand in the interface guide (Ports). They are
counted from the mean clock arrival at the port registers, and they assume
that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output drives
4 fF. A stronger driver or a lighter load only helps. The wire from the top's
driver to the pin counts against the budget.

Every input and output has a minimum delay of 0 ps. Hold at the block's
ports is therefore met inside the block for any top path whose delay is at
least 0 ps after the clock, with the specification's hold uncertainty of 8 ps.
Keep a further hold margin of 6 ps at the top on paths into and out of the
block, because hold read from a block's timing model in a top has been seen
to lie 4 to 6 ps better than in flat timing of the same paths.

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
``scan_out[i]``. The chains hold 817 or 816 flops each (13,064 in all) and
are stitched by location along the strip. Each scan flop passes on the
complement of what it holds, so a chain inverts at every flop. The layout's
chain file lists every flop of every chain in shift order.

Hold ``scan_en`` low in the functional mode. For scan shift, raise it and
clock ``clk`` at 10 ns. ``scan_en`` reaches the flops and the clock gates
through a buffer tree of its own, and shift has a budget of 3.0 ns at every
port.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS. Its pins are the straps of its grid on
M9 (north to south, 1.6 um wide, one strap of each net every 6 um) and on M8
(east to west, 1.6 um wide, one strap of each net every 10.8 um). The
specification's section Power grid gives every layer of the grid.

The block's IR figure assumes that the cluster's bumps land on every M9 strap
at y 20 um and y 70 um, 50 um apart along the strap. With that feed the
block's worst static drop at the slow corner is 1.28% on VDD and 1.71% on VSS
(route_07), against a limit of 3% for the two levels together. Keep the
cluster grid's own drop to the bumps below 1.29% of the supply. With fewer
bumps the block's own drop grows, because its M9 straps then carry the
current further.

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
``build/views/``. ``make views-check-lef`` compares the abstract with the final
DEF and the frozen die, and ``make views-check-liberty`` compares the timing
models with flat timing of the routed netlist. ``make signoff`` does not yet
build the views, and the abstract and the timing models are not yet committed
with a check that they equal the ones just built.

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
LEF abstract    ``make views``         all         ``build/views/vrast.lef``
Liberty         ``make views``         SS, TT, FF  ``build/views/vrast_SS.lib``
                                                   and the other corners
pin order       ``make pin-order``     all         doc, Vandalia-RAST pin order
bus plan        ``make bus-report``    SS          doc, Vandalia-RAST bus plan
=============== ====================== =========== ==============================
