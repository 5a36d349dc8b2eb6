Release 1.2
===========

Release 1.2 is the base that a tape-out would take, with twelve copies of
the block on the die. It adds spare cells to the base layout, holds the
west port registers beside the save area, and releases the layout of the
first metal-only ECO, which holds ``scan_out`` low outside scan shift. The
RTL is release 1.1's. This record gives the release's two layouts and its
sign-off runs. The records "Spare cells in the base layout", "West end of
the strip", "ECO 1: scan_out held low outside scan shift" and "DRC windows
of release 1.2" give the work behind them.

Layouts
-------

route_11 is the base layout. It is route_10 of the record "West end of the
strip" with the ECO stage's fix of commit 224bae0, which sets the flow's
list of cells not to use in that stage. On route_10 the stage's hold repair
had taken the weak HB1xp67 cell, and one of them drove a west input's 52 um
wire at 370 ps of slew, over the 320 ps limit. On route_11 the same stage
inserted 34 ordinary hold buffers::

    [INFO RSZ-0032] Inserted 34 hold buffers.

eco1_01 is ECO 1 on route_11, the released layout.

Both were first built in one checkout of commit 0b96f87, which ``make eco``
took from an empty build folder to route_11. The commits of ECO 1 were then
added, ``make eco1`` wrote eco1_01, and the timing models of eco1_01 were
committed as c7ebf1d. The project's checks and sign-off of each level ran on
that build (the development runs below). ``make signoff`` then ran on a
fresh checkout of commit c7ebf1d with an empty build folder, and its
route_11 had a DEF identical to the first build's::

    76631be77f6c0e5415688f29243640e2  build/flow/results/asap7/vrast/eco/6_final.def

The development runs of that first build::

    signoff base: 10 passed, 0 failed
    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff eco1: 18 passed, 1 failed
    SIGNOFF FAIL vrast_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
            error run: runs/signoff.csv has no row for vrast_eco1: run once with --record, and commit it

The only miss was the first sign-off of a new level, which has nothing to
compare its figures with until a recording run has written them. The
recording run of ``vrast_eco1`` was run on the same build and committed as
65e8860, and ECO 1's own sign-off targets of commit 537ffd1 came with it.

A first clean ``make signoff`` ran in a fresh checkout of commit c7ebf1d,
brought to 65e8860 before its ECO level's sign-off run. Its base level
passed, and its ECO level passed all 17 of its own checks ahead of sign-off,
but that sign-off run died unfinished with the machine's session.

The clean ``make signoff`` of record then ran in a fresh checkout of commit
ff9f00a with an empty build folder, from 18:27 to 22:56 on a machine shared
with DRC draws and the release run below. Its final DEFs were identical to
the first build's::

    76631be77f6c0e5415688f29243640e2  build/flow/results/asap7/vrast/eco/6_final.def
    62c16aebcd7bceaa8fec3963df6ebe4c  build/flow/results/asap7/vrast/eco1/6_final.def

The base level ran its 10 own checks and the sign-off run of ``vrast``, and
the ECO level its 19 own checks, from scan shift, reset, the ``scan_out``
watch, shift timing and the ECO's bad cases to the views, pin order, the
sign-off run of ``vrast_eco1`` and clock latency::

    signoff base: 10 passed, 0 failed
    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff eco1: 19 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 549 s
    PASS  drc          3 of 3 items passed, 5845 s
    PASS  mutants      2 of 2 items passed, 5980 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vrast_eco1: 31 passed; not applicable: antenna, levels, faults

The sign-off figures of both levels equal the first build's to the last
digit that the reports give (setup 0.035526 ns, hold 0.009155 ns, cell area
12,411.5 um2). The floorplan check was corrected after this run, as row
E-10 of the design review describes. The corrected check ran on the final
DEF of each level and passed 19 of 19 lines on both::

    PASS west_port_registers: region west_ports 53.118 to 61.118 um, specified 53.118 to 61.118 um over the core; 392 registers, 0 outside

Figures
-------

Sign-off's figures at SS unless the row names another corner. The clock
report and the SLVT count are the project's own.

================================== ============= ============= =============
figure                             route_09      route_11      eco1_01
                                   (release 1.1) (base)        (released)
================================== ============= ============= =============
setup, functional mode, SS         +31.0 ps      +35.5 ps      +35.5 ps
hold, both modes, FF               +8.8 ps       +9.2 ps       +9.2 ps
power on the workload, SS          78.1 mW       77.6 mW       77.6 mW
insertion delay, clock report      291.8 ps      272.1 ps      272.1 ps
port registers from the mean       33.0 ps       17.1 ps       17.1 ps
clock slew, TT                     33.2 ps       36.2 ps       36.2 ps
IR drop, VDD and VSS               1.23%, 1.64%  1.30%, 1.65%  1.30%, 1.65%
standard-cell area with spares     12,432 um2    12,411 um2    12,411 um2
spare cells                        none          1,140         1,140, 16
                                                               used
SLVT share, spares left out        17.1%         16.6%         16.6%
wire length                        -             801,292 um    801,607 um
timed endpoints                    -             56,110        56,094
coverage, lines and branches       99.6%, 98.9%  99.6%, 98.9%  99.6%, 98.9%
mutants caught                     -             96.7%         96.7%
timing models against flat timing  0.59 ps       not built     0.58 ps
================================== ============= ============= =============

The functional figures of route_11 and eco1_01 agree, because ECO 1 changes
only paths that the functional mode holds constant. The insertion delay lies
19.7 ps below route_09's. The record of spares_01 showed that a change of
that size comes with any new placement, so the margin is not counted on.

Release runs
------------

The release and recording runs read the first build, whose DEFs equal the
clean checkout's. ``signoff run --release`` on ``vrast`` ran on commit
c7ebf1d, and on ``vrast_eco1`` on commit 65e8860, with ECO 1's recorded
figures and targets::

    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first release run of ``vrast_eco1`` had passed every check that it had
finished when the machine's session ended, and it died with it. It was run
again on the same build at commit ff9f00a, which changes only documents
after 65e8860, and took 88 minutes at four jobs::

    PASS  frozen       7 of 7 items passed, 375 s
    PASS  drc          3 of 3 items passed, 5155 s
    PASS  mutants      2 of 2 items passed, 5284 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vrast_eco1: 31 passed; not applicable: antenna, levels, faults

The recording run of each level ran only the checks that give recorded
figures (bench, size, placement, routing, power, slack, constrained,
exceptions and goals), which renews exactly those rows of
``runs/signoff.csv``. The one of ``vrast_eco1`` wrote that level's first
rows, and the one of ``vrast`` renewed release 1.1's rows with route_11's
figures::

    SIGNOFF PARTIAL vrast_eco1 (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, faults
    SIGNOFF PARTIAL vrast (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, faults

The base level's rows changed as below, each within the 2% that the record
check allows, which is why the release run of ``vrast`` passed before them.

=============== ============ ============
figure          route_09     route_11
=============== ============ ============
setup slack     0.030975 ns  0.035526 ns
hold slack      0.008833 ns  0.009155 ns
power           78.0873 mW   77.6374 mW
cell area       12,431.8 um2 12,411.5 um2
wire length     808,940 um   801,292 um
=============== ============ ============

What failed or was not checked
------------------------------

- Sign-off's DRC deck ran on the default draw of each run, and 21 draws
  on eco1_01 covered 378 of the 486 windows. The record "DRC windows of
  release 1.2" lists the 108 windows left unchecked and what stands in for
  them.
- The review of release 1.2 left rows E-1, E-3, E-6, E-12 and E-13 of the
  design review open, as the README lists.
- The figures of route_09 that the integration notes give for the clock
  tree's derate and driver effects were not measured again.
- The routed-netlist simulations run with zero cell delay, so ECO 1's gates
  are timed only by the shift timing.
