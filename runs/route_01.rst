First routed layouts and the first whole sign-off run
=====================================================

Save area and routing
---------------------

The first run to GDS (route_00) took an RTL snapshot from before
``PIXELS_PER_CYCLE`` was set to 8 through scan stitching, the clock tree,
routing, fill and the GDS merge. The plan's floorplan did not route. With the
save-area macros on their side, global routing found no access to any of
their pins::

    [ERROR DRT-0073] No access point for u_ctx.u_sram_0.u_macro/...

The turned M4 pin shapes cross the M4 tracks 0.024 um from the macros' own
supply stripes. Upright in the middle of the strip the macros left 884
horizontal tracks for 1,366 nets (GRT-0116). Upright at the west end, with
their pins facing a shared channel, the design routed with no router
violation, setup 361.5 ps short at SS and hold met at FF.

The same floorplan on commit ff4ff77 (route_fail) stopped in global routing
with 498 overflowing tracks at the west end::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
    (46.7, 89.9) um: 1016 nets must cross its edge, and at these settings the
    router counts 1055 tracks across it.

Over the upright save area M6 is the only horizontal signal layer. Giving M6
no global-routing reserve, and M2 and M4 a reserve of 0.10 in place of 0.18,
left one overflowing gcell edge (run route_01, commit 581f43b). A run with
placement density 0.55 as well gave the same, so the density stayed at 0.60.

The power grid of route_01 was an intermediate one. The flow read a drop of
62% on the grid before it; the grid of commit "Mend the power grid" stacks
M6 straight up to M9 and reads 1.01% on VDD and 0.88% on VSS in sign-off's
grid, ir and power checks, run on a layout of its own with the same netlist.

Whole sign-off run on route_01
------------------------------

``signoff run signoff/vrast.toml`` on route_01 took 50 minutes and ended
``SIGNOFF FAIL vrast (not signed off): 23 passed; failed: gatesim,
structure, drc, clocks, electrical, record``. Its figures::

    bench_first_quad_cycles=16 bench_ack_credit_cycles=5 bench_attr_cycles=4
    bench_triangle_interval_cycles=2 bench_quad_rate=1.98 bench_quad_lanes=2
    synth_cells=74816 die_area_um2=48503 core_area_um2=47148
    cell_area_um2=12276 power_mw=120.53 setup_slack_ns=0.015154
    hold_slack_ns=0.006914 quad_lane_efficiency=0.99

======= ========== ============== ============== ===============
mode    corner     setup WNS      hold WNS       source
======= ========== ============== ============== ===============
func    SS         +15.2 ps       +20.6 ps       sign-off timing
func    FF         +231.1 ps      +6.9 ps        sign-off timing
func    TT         +160.8 ps      +13.2 ps       sign-off timing
shift   SS         +6,519.8 ps    +20.6 ps       sign-off timing
======= ========== ============== ============== ===============

The worst setup path at SS runs from a Z bank's read data to its write data,
the read-modify-write that the specification puts in one cycle.

These checks passed: lock, design, placement, size, grid, lvs (traced
through the cells' pins, since ASAP7 has no LVS deck), equiv, rtl (1,116 of
41,367 compare points rest on random cycles), slack, corners, crossings,
coverage, mutants, power, ir, routing, macros, exceptions, constrained, sdc
and goals. These failed:

- structure: 29 unread inputs, ``reg_wdata[31:3]``, which no register
  holds. They are now listed with that reason, and structure passes on a
  later layout.
- electrical: 51 ``SE`` pins on the ``scan_en`` tree over the 320 ps slew
  limit at SS, worst 365 ps. The tree's leaves drove 50 pins each from a
  BUFx4; they now drive 25 from a BUFx6f.
- clocks: 52 clock pins over the 60 ps slew limit at TT, worst 67.4 ps at
  ``u_ctx.high_word[130]``, near where the SRAM clock pins hang on the
  register tree's leaves.
- gatesim: every run failed at time 0 on ``reg_ack`` from a random start,
  before the reset had acted. The bench judged the handshake too early; it
  now starts after the first reset has reached the registers.

- drc: 337 markers of M7.W.2 (M7 wider than 640 nm horizontally) and
  3,513 of V6.S.1-2-3 (V6 closer than 45 nm), all in the power grid's via
  stacks from the M6 straps up to M9, whose M7 pads take the 1.6 um width of
  the M9 straps. The deck ran on 98 of the die's 486 windows.
- record: ``runs/signoff.csv`` had no row yet.

A later layout of the same RTL with the halved scan_en leaves, the listed
inputs and the mended power grid (run route_02, commit a605653) passed
sign-off's structure, electrical and slack checks, with setup +20.1 ps and
hold +3.5 ps, and its gatesim check with the mended bench: all twelve runs
on the synthesized and on the final netlist, from three random starts and
from all ones. On the final netlist the workload run printed the same
figures as on the RTL::

    FIGURE first_quad_cycles 16
    FIGURE ack_credit_cycles 5
    FIGURE attr_cycles 4
    FIGURE triangle_interval_cycles 2.000
    FIGURE quad_rate 1.980
    FIGURE quad_lanes 2

What failed or went unchecked is listed in ``signoff/pending``.

Power grid via stacks
---------------------

The DRC markers of route_01 lay in the grid's stacks from the M6 straps
straight up to M9, whose M7 pads take the 1.6 um width of an M9 strap. Run
route_03 (commit a605653 with the grid of the next commit) adds M7 straps of
0.544 um under the M9 straps and climbs M6 to M7 to M8 to M9. Sign-off's
drc, grid, routing and ir checks passed on it, with a drop of 1.28% and
1.73%, but its slack check found one hold miss::

    fail hold/func/FF: -0.010504 ns (at least 0), scan_in[2] to
    u_setup.s1_z0[23]$_DFF_P_/SI; 1 of 27570 endpoints miss

The flow through global placement, the floorplan, SLVT, early and
equivalence checks passed with the new grid. The hold miss waits for an ECO
stage and stands in the pending list. The clock-pin slew at TT was not
checked on route_03.
