Timing models and SRAM clocks of release 1.1
============================================

Two findings of a reading of route_08 after its release run changed
release 1.1. The timing models missed the Liberty check for a reason that the
earlier record gave wrongly, and two of the SRAM pairs were clocked far later
than the registers that launch into them and capture from them, where that
record said that every macro came within 5.4 ps of the mean.

Timing models
-------------

Cause
~~~~~

The Liberty check read the latest arrival of ``quad_ready`` 2.98 to 4.02 ps
earlier in the models than in flat timing. The worst path of that port ends
at ``u_quad_out.quad_data[160]``, and at TT the place-and-route tool's own
flat timing of the same netlist and SPEF read 850.3 ps where sign-off's timer
read 854.9 ps, so the gap was there before any model was written. The
difference lies in one OA331 gate of the port register's enable, whose three
A inputs carry copies of the same signal. The place-and-route tool times
inputs that carry one signal as switching together, and sign-off's timer
times each input on its own. Its delay calculation of that gate at TT::

    A1 v -> Y v  input_net_transition = 54.736  Table value = 50.598
    Inputs that switch together: delay 3.621, slew 0.642

With the 5% late derate this is 3.80 ps of the 4.02 ps gap. The earlier
explanation, one merged setup figure for each input, was wrong, since the
model's setup table differs from flat timing by the same 4.02 ps at every
slew of the data and the clock.

Fix
~~~

The timing-model sessions now turn the joint timing of such inputs off
through a hook in the tools folder, so the models follow sign-off's timer.
The flow's own repair keeps it on, which only adds margin. The models of
route_08 were written again and the check passed. The LEF, netlists, SPEF
and SDC views stayed the same bytes.

=============================================== ========== ==========
figure on route_08                              before     after
=============================================== ========== ==========
``quad_ready`` latest arrival, model - flat, SS -3.463 ps  -0.073 ps
``quad_ready`` latest arrival, model - flat, TT -4.024 ps  -0.024 ps
``quad_ready`` latest arrival, model - flat, FF -2.982 ps  -0.052 ps
worst time difference of the check              -4.024 ps  -0.542 ps
failed figures                                  3          0
=============================================== ========== ==========

SRAM clocks
-----------

Cause
~~~~~

The clock report of route_08 gives each SRAM's arrival against the mean of
all registers. Z bank 0's two macros came 47.9 and 50.8 ps after it and the
store's two 23.6 and 23.7 ps after it::

    clock: SRAM u_hiz.u_bank0.u_sram_0.u_macro at +47.9 ps from the mean
    clock: SRAM u_hiz.u_bank0.u_sram_1.u_macro at +50.8 ps from the mean
    clock: SRAM u_prim_store.u_sram_0.u_macro at +23.6 ps from the mean
    clock: SRAM u_prim_store.u_sram_1.u_macro at +23.7 ps from the mean

Timed against the registers that launch into each macro and capture from it,
at SS with the SPEF views and no derate, Z bank 0's macros came 40.3 to
45.6 ps late and the store's 19.1 to 23.1 ps late, and the other twelve
within 6.4 ps early and 7.0 ps late. The flow hung every SRAM gate two levels
above the nearest register leaf. Z bank 0's nearest leaf sits a level deeper
than its neighbours', so its gate hung on a level-7 net where Z bank 1's hung
on a level-6 net::

    clock repair: u_hiz.u_bank0.u_sram_0.u_macro ... on net clknet_7_3__f_clk, above leaf clknet_leaf_113_clk
    clock repair: u_hiz.u_bank1.u_sram_0.u_macro ... on net clknet_6_3_0_clk, above leaf clknet_leaf_108_clk

Fix
~~~

The clock repair now times the tree after it hangs the gates, and moves a
gate one level up or down its leaf's chain of nets while its macro lies more
than an allowance from the mean arrival of its registers, for up to four
rounds. With an allowance of 12 ps the gates of the store moved to a level-5
net of the west trunk, which delayed the save area's macros on the net below
it until they moved too. That trial met timing at global routing, and
detailed routing then left 66 violations on M6, 26 of them shorts, at x 35
to 49 um and y 58 to 77 um over the save area. With an allowance of 20 ps
only Z bank 0's and the store's gates moved, one level each, and the layout
routed clean. The balancing rounds of that trial read::

    clock repair: round 1, u_hiz.u_bank0.u_sram_0.u_macro at +42.9 ps from its 150 registers, on clknet_7_3__f_clk
    clock repair: round 1, u_prim_store.u_sram_1.u_macro at +31.2 ps from its 632 registers, on clknet_6_1_0_clk
    clock repair: round 2, u_hiz.u_bank0.u_sram_0.u_macro at +2.7 ps from its 150 registers, on clknet_6_3_0_clk
    clock repair: round 2, u_prim_store.u_sram_1.u_macro at -2.8 ps from its 632 registers, on clknet_5_0_0_clk
    clock repair: round 2, u_ctx.u_sram_0.u_macro at +15.8 ps from its 1725 registers, on clknet_6_0_0_clk

The added load on the two higher nets made the register tree less even. The
latest register moved from 279.9 to 291.8 ps, inside the 300 ps limit, and
the worst port register from +21.5 to +32.2 ps of the mean, inside its
47.2 ps limit. Sign-off's setup at SS gained 7.3 ps.

Result
------

The trial layout of commit c7228c4 was built from route_08's placement, and
the release build from a clean checkout of the same commit is route_09.

=============================================== ============== ==============
figure                                          route_08       route_09 trial
=============================================== ============== ==============
SRAMs from the registers' mean, clock report    -5.4 to +50.8  -6.4 to +16.7
latest register, clock report, SS               279.9 ps       291.8 ps
register skew, clock report, SS                 33.4 ps        45.7 ps
worst port register from the mean               +21.5 ps       +32.2 ps
sign-off setup WNS, SS                          +23.7 ps       +31.0 ps
sign-off hold WNS, FF                           +8.9 ps        +8.8 ps
flow's setup after the ECO stage                +16.1 ps       +21.2 ps
global router's last overflow (gcell edges)     8              3
router violations                               0              0
=============================================== ============== ==============

Not checked
-----------

The trial ran sign-off's slack and electrical checks only. The allowance of
20 ps was set from the two trials, and no other value was tried. The
balancing uses the flow's estimated parasitics after the tree is built, and
the clock report reads the routed layout, so the two disagree by a few ps.
