Timing repair at global routing on the frozen outline
=====================================================

Cause
-----

The outline became a locked target, so the flow settings now give the die
and core as fixed values instead of computing them from the netlist. A
rebuild with the fixed values (build folder ``frozen``) gave a final DEF and
netlist identical to route_06, as the 52% rule still gives the same outline
for the frozen netlist::

    floorplan: frozen die 539.460 x 89.910 um, core 537.300 x 87.750 um, 325 rows, utilization 51.7%
    floorplan: the 52% rule would give die 539.460 x 89.910 um, 325 rows (not applied)

A reading of every flow setting against route_06 found one whose reason had
gone. ``SKIP_INCREMENTAL_REPAIR`` kept the flow's timing repair at global
routing off "while the clock is missed by far", which stopped being true at
route_01. On route_06 the flow's estimate at global routing read the clock
16.1 ps short, and only extraction after detailed routing showed it met.

Fix
---

The trial ``trial_grt`` turned the repair on and changed nothing else. At
global routing the repair resized cells and swapped threshold voltages for
slack and area, and the estimate went from -16.1 to +11.0 ps::

    [INFO RSZ-0051] Resized 36826 instances: 7661 up, 0 up match, 3457 down, 25708 VT
    [INFO RSZ-0032] Inserted 1419 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 11.038

Sign-off's slack, electrical and clocks checks on the trial passed with more
slack than route_06 at both corners, so the repair stays on (commit 012f4bb,
run route_07). The hook after global routing still pads the hold ends that
the flow's power recovery and legalization move (141 buffers). A clean
rebuild of commit 012f4bb at 8 threads gave a DEF identical to the trial's.

Result
------

========================================= ============ ============
figure                                    route_06     route_07
========================================= ============ ============
flow's setup at global routing, SS        -16.1 ps     +11.0 ps
sign-off setup WNS, SS                    +14.3 ps     +14.9 ps
sign-off hold WNS, FF                     +7.0 ps      +7.7 ps
ECO hold buffers                          9            8
SLVT share of standard cells              13.9%        12.5%
standard-cell area (sign-off, um2)        12,272       12,322
power at SS (mW)                          121.2        121.3
clock slew at TT (ps)                     30.7         30.9
port registers from mean arrival, SS      21.0 ps      19.8 ps
global-route overflow                     1            1
router violations                         0            0
global routing step (s)                   6            20
========================================= ============ ============

Whole sign-off run
------------------

``signoff run signoff/vrast.toml -j 4 --record`` on route_07 after the ECO
stage, from a checkout of commit 012f4bb, took 58 minutes and passed, with
the two outline goals::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS vrast: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

    die_area_um2/min   48503 (at least 48500)
    die_aspect/max     6 (at most 6.01)

======= ========== ============== ============== ==============================
mode    corner     setup WNS      hold WNS       worst path
======= ========== ============== ============== ==============================
func    SS         +14.9 ps       +18.1 ps       setup, walker group to Z read
func    TT         +206.0 ps      +12.4 ps
func    FF         +264.0 ps      +7.7 ps        hold on a scan path into the
                                                 primitive store's walk record
shift   SS         +6,556.1 ps    +18.1 ps       setup from ``quad_ready``
======= ========== ============== ============== ==============================

IR drop stayed at 1.28% on VDD and 1.71% on VSS. The project's own checks of
route_07 also passed: the scan shift simulation (16 chains, 0 mismatches),
the four-state reset (0 control outputs unknown in 314 cycles), the latencies
on the final netlist (16, 5 and 4 cycles), the shift paths (+576.9 ps setup
between flops at 943 ps, +8.3 ps hold), the bus report and the clock report
(insertion 245.3 ps at SS).

Not checked
-----------

The DRC deck ran on 98 of 486 windows, drawn by its default seed. No other
seed was run on route_07. Sign-off's clocks check was not finished on the
trial, whose run was stopped once the rebuild of commit 012f4bb had started,
so the trial's clock slew was judged only in the whole run of route_07.
