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
the release build from a clean checkout of the same commit is route_09. The
two final DEFs are identical.

``make signoff`` on the clean checkout of commit c7228c4 passed its 15 own
checks, and its whole sign-off run failed only the rebuilt check, since the
committed timing models were still route_08's::

    FAIL  rebuilt      1 of 4 items passed, 2 s
            fail views/vrast_SS.lib: 1 entries differ from build/views/vrast_SS.lib: (its groups)
    SIGNOFF FAIL vrast (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Commit 2855f3a holds route_09's models. ``signoff run --release`` on that
commit and the same build then passed in 24 minutes at 8 threads::

    SIGNOFF PASS vrast: 30 passed; not applicable: frozen, antenna, levels, faults

A first release run had ended in errors of the IR and SDC checks, because the
disk filled while DRC draws ran beside it. The run above started after the
space was freed. ``signoff run --record`` on the same build then passed in
25 minutes and renewed ``runs/signoff.csv``::

    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Last, ``make signoff`` ran on a clean checkout of commit 70fb3e6, which adds
only documents and the DRC-window report to commit 2855f3a, with an empty
build folder. It took 63 minutes, rebuilt a final DEF and views identical to
the ones above, and passed every own check::

    signoff: failed: none
    16 passed, 0 failed
    SIGNOFF PASS vrast: 30 passed; not applicable: frozen, antenna, levels, faults

Continuous integration on a clean checkout of the same commit, with an empty
home folder, passed 9 of 9 checks.

=============================================== ============== ==============
figure                                          route_08       route_09
=============================================== ============== ==============
power at SS, mW                                 77.7           78.1
SLVT share of standard cells                    14.9%          17.1%
standard-cell area, um2 (sign-off)              12,434         12,432
port registers from mean arrival, sign-off, SS  21.8 ps        33.0 ps
clock slew at TT                                32.8 ps        33.2 ps
IR drop, VDD and VSS                            1.23%, 1.64%   1.23%, 1.64%
Liberty check, worst difference                 4.02 ps        0.59 ps
scan paths between flops at 943 ps, setup       +510.3 ps      +436.2 ps
=============================================== ============== ==============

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

DRC windows
-----------

Sign-off's DRC deck checks 98 of the die's 486 windows per draw. On route_09
the default draw of the clean build and eleven more seeds passed, each with
no judged marker, and ``make drc-windows`` finds that together they covered
344 windows::

    drc windows: build/signoff/vrast/drc: 98 windows, 98 new, 98 covered in all
    drc windows: build/seeds/drc3/drc: 98 windows, 61 new, 159 covered in all
    drc windows: build/seeds/drc5/drc: 98 windows, 47 new, 206 covered in all
    drc windows: build/seeds/drc7/drc: 98 windows, 28 new, 234 covered in all
    drc windows: build/seeds/drc8/drc: 98 windows, 26 new, 260 covered in all
    drc windows: build/seeds/drc11/drc: 98 windows, 21 new, 281 covered in all
    drc windows: build/seeds/drc13/drc: 98 windows, 21 new, 302 covered in all
    drc windows: build/seeds/drc14/drc: 98 windows, 10 new, 312 covered in all
    drc windows: build/seeds/drc18/drc: 98 windows, 8 new, 320 covered in all
    drc windows: build/seeds/drc25/drc: 98 windows, 9 new, 329 covered in all
    drc windows: build/seeds/drc27/drc: 98 windows, 8 new, 337 covered in all
    drc windows: build/seeds/drc31/drc: 98 windows, 7 new, 344 covered in all
    drc windows: 344 of 486 covered, 142 left

A draw writes all its clips in its first two minutes, so each seed was
started, its clips placed in windows, and the draw let run only if it added
enough windows that no running draw held. Seeds 2, 4, 6, 9, 10, 12, 15 to 17,
19 to 24, 26 and 28 to 30 were stopped that way after their clips, and they
count for nothing. Seeds 34 and 35 failed when the disk filled. The 142
windows left lie mostly in the four southern rows, where the store, the Z
banks and the replay window stand, and at the east end. The draws reach them
rarely, and the last draws added 7 to 9 windows each. The 265 windows that
the draws of route_08 covered do not carry over, since route_09 differs
from the clock tree on.

The report first stopped on seed 11, whose clip of one window held a whole
cell that touches its margin. ``make drc-windows`` now places clips by their
routing layers alone.

Not checked
-----------

The trial ran sign-off's slack, electrical and clocks checks only, and the
release build ran every check. The allowance of
20 ps was set from the two trials, and no other value was tried. The
balancing uses the flow's estimated parasitics after the tree is built, and
the clock report reads the routed layout, so the two disagree by a few ps.
