Release 1.1: clock gating for power
===================================

Cause
-----

Release 1.0 (route_07) drew 121.3 mW on the bench's workload at SS. The
power record of release 1.0 breaks that figure down: 45.7 mW was SRAM
clock-pin energy, which the SRAM Liberty charges on every edge, while most
macros were enabled in under 7% of cycles, and most of the registers' 13.3 mW
went to banks that take every clock edge and load in few cycles. The goal of
release 1.1 is at most 92 mW with every other target of release 1.0 held.

Fix
---

Every SRAM now takes its clock through a gate enabled by its chip enable, and
27 more gates clock the register banks that the power record chose. The
specification's section Clock gating lists each gate. The first layouts
showed four problems, and each was answered before the release build.

With ICGx1 of the RVT library the tree grew two levels deeper. The clock
report of that layout read 294.1 ps of insertion at SS against the 300 ps
limit. The same layout with ICGx3 of the LVT library gave the tree builder
a latency of 244.4 to 265.2 ps where ICGx1 gave 278.8 to 305.3 ps::

    [INFO CTS-0901]  Latency 278.8 - 305.3 ps, skew 26.5 ps   (ICGx1, RVT)
    [INFO CTS-0901]  Latency 244.4 - 265.2 ps, skew 20.8 ps   (ICGx3, LVT)

An SRAM gate hung one level above the nearest register leaf clocked the
macros 37 to 46 ps after the registers' mean. Two levels above it, the
replay window's four macros arrive 5.4 ps to 0.0 ps before the mean on
route_08. This record first gave that range for every macro, but the clock
report of route_08 puts Z bank 0's macros 47.9 and 50.8 ps and the store's
23.6 and 23.7 ps after the mean. The run record "Timing models and SRAM
clocks of release 1.1" gives the fix, which made route_09 the layout of
release 1.1.

Sign-off read two scan_en leaves up to 25 ps over the 320 ps slew limit at
SS. Power recovery had shrunk their buffers to BUFx2 and BUFx3, and the clock
gates had pulled their readers apart. A slew margin in the repair after
global routing did not cure it, and holding the scan_en tree's buffers at
their size did. The ECO stage now also routes again the nets of the cells
that hold repair resizes.

The skid register's gate needed ``quad_ready`` in its enable. With it, the
Liberty check read that pin's latest arrival 2.0 to 3.0 ps away from flat
timing, over its 2 ps bound, and the skid register got its clock back for
0.3 mW. The layout without the gate then missed the bound by 3.0 to 4.0 ps
on the same figure, so the gate was not the cause (see Not checked).

Result
------

Route_08 is commit fd0eb8c built from a clean checkout with an empty build
folder by ``make signoff`` in 80 minutes. The DEF equals that of the trial
build of the same files. The project's own checks passed 15 of 16, all but
the Liberty check, and the whole sign-off run passed every check but the
record, since ``runs/signoff.csv`` still held release 1.0's power and cell
count::

    signoff: failed: views-liberty signoff
    14 passed, 2 failed
    FAIL  record       21 of 23 items passed, 0 s
            fail power_mw: 77.713, recorded as 121.3 (within 2.43)
            fail synth_cells: 72690, recorded as 74816 (within 1.5e+03)
    SIGNOFF FAIL vrast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The 14 passed and 2 failed count the whole sign-off run as one of the 16
items. ``signoff run --record`` on the same build then renewed
``runs/signoff.csv`` in 31 minutes at 8 threads, and ``signoff run --release``
on the same build with the renewed figures passed in 31 minutes::

    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vrast: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the recording run and the second the release run. Sign-off's power check reads::

    power total pass 77.71 mW on the run test=workload, mode func, corner SS

The DRC deck passed on its default draw and on five more draws (seeds 2 to
6) of route_08, each with no marker. ``make drc-windows`` finds that the six
draws covered 265 of the 486 windows (98, 57, 45, 26, 23 and 16 new ones by
draw), so 221 windows of route_08 are not checked yet. Each later draw added fewer new windows than a
draw of random windows would, so more draws are needed than chance would
suggest.

======================================= ============== ==============
figure                                  route_07 (1.0) route_08 (1.1)
======================================= ============== ==============
power at SS, mW                         121.3          77.7
of it SRAM Liberty, mW                  47.8           14.5
of it registers, mW                     13.3           5.9
of it clock network, mW                 5.8            2.6
setup, worst at SS                      +14.9 ps       +23.7 ps
hold, worst at FF                       +7.7 ps        +8.9 ps
clock insertion at SS, clock report     245.3 ps       279.9 ps
port registers from the mean at SS      19.8 ps        21.8 ps
clock slew at TT                        30.9 ps        32.8 ps
SLVT share                              12.5%          14.9%
IR drop, VDD and VSS                    1.28%, 1.71%   1.23%, 1.64%
standard-cell area, um2                 12,322         12,434
cells after synthesis                   74,832         72,706
clock gates                             6              49
======================================= ============== ==============

Not checked
-----------

The Liberty check fails on route_08. The timing models read the latest
arrival of ``quad_ready`` 2.98 ps (FF), 3.46 ps (SS) and 4.02 ps (TT) earlier
than flat timing, against a bound of 2 ps, with the models the more
pessimistic. Every other figure keeps the bound. This record first put most
of the gap down to the models' single setup figure for each input. That was
wrong. The place-and-route tool times the inputs of a gate that carry one
signal as switching together, and sign-off's timer does not, as the run
record "Timing models and SRAM clocks of release 1.1" shows. That record
gives the fix.

M6 over the save area is the most crowded place of the layout. Of the nine
layouts built in this work, four left shorts there after detailed routing,
all with RTL or settings that changed afterwards, and the last four, the
release build among them, routed clean. The margin there is thin. Small
changes also moved the tree builder's latency by up to 30 ps, from 244.4 to
265.2 ps with the skid register gated to 267.7 to 296.1 ps on route_08, whose
279.9 ps in the clock report leaves 20 ps to the limit.

The timing models' clock tree spans 225.3 to 300.5 ps at SS, wider than the
clock report's registers. The latest clock pin of that span is Z bank 0's
macro, which the clock report does not count among its registers. The SRAM
part of the saving rests on the kit's SRAM Liberty.
