Release 1.5
===========

Release 1.5 mends the input's credit count at a refused restore and lays
the block out again on the mended RTL. route_14 is the new base layout and
eco1_04 is ECO 1 on it, the released layout. The same release measures the
first quad on small triangles beyond one block and lists it as a miss. This
record gives the causes, the fix, the layouts and their sign-off runs.

Causes and fixes
----------------

The sender gives up its credits at the edge at which the register port
samples a ``COMMAND.restore`` write. On the RTL of release 1.4 a refused
restore only set ``ERROR.restore_refused``. The input unit went on counting
the dropped credits as the sender's and nothing put them back on
``prim_credit``, so a sender that had dropped its count launched nothing
until a reset or a new capture. The top-level bench, which now drops the
count at every restore write, stalled in its run ``reset`` and ended on the
watchdog, and its run ``preempt_pending`` found the sender with 8 credits
and later none while the engine was idle::

    [25095] receive stream last: expected 0, received 0
    BENCH FAIL

The order reaches the input unit two edges after the write is sampled. At
that point the unit's count, with which it judges each beat, holds exactly
the credits that the sender dropped, a credit that the sender sampled at the
write edge included. The unit now moves the count into ``dropped_credits``
and restarts it from the credits sampled after the write. A refused restore
returns ``dropped_credits`` with the next grant on ``prim_credit``, one edge
after the refusal, unless a capture holds the credits, since the capture
returns 64 in their place. An accepted restore is unchanged. The mend adds
seven flops and an adder to the input unit.

The workload test of the top-level bench now also measures the first quad
over 256 small triangles of 3 to 20 pixels whose first walked group holds a
covered sample. The fine rasterizer spends a cycle on each earlier block of
the box that no edge excludes, so their worst first quad leaves after 19
cycles at both sizes, against the bound of 17. No RTL change was made for
it. The goal stays on sign-off's pending list with its figure and cause, and
the README's targets table marks it as missed.

Layouts
-------

route_14 is the flow's layout of commit b5007e9, which holds the mend, and
eco1_04 is ECO 1 on it. The flow, its settings and ECO 1's script are
release 1.4's, and the outline, pins and pin order, macro positions and
orientations, station columns and the 57 spare clusters come out as before.
The floorplan check passes all 19 lines on both final layouts::

    PASS spare_clusters: 57 clusters of 20 cells, SPARE_CLUSTERS 57; 0 incomplete ; 133.0 um2, 1.05% of the other standard cells
    PASS spare_reach: farthest cell 22.0 um from a cluster (_102532_), limit 40 um; 2935 cells between or beside macros, farthest 49.1 um (u_prim_in.prim_credit\[2\]$_DFF_P_), limit 55 um; 37 clusters in the north half, 6 at the north pins, by port registers: west_ports 2, east_ports 3

The first global route ended with an overflow of 5 gcell edges, none short
of tracks, and the detailed router finished with no violation. After the
clock tree no branch lay more than 15 ps after the registers' mean, so the
clock step removed no padding buffer. It held 914 port nets before its
repair, as on route_13.

ECO 1 paired the 16 scan outputs with spares of eight clusters, five at the
north pins and three of the grid, the farthest 29.3 um from its port buffer,
and routed 48 nets again with no cell added, removed, moved or resized::

    eco1: 114 free spare AND2 cells
    eco1: every scan output paired within 29.3 um of its gate
    eco1: 0 cells added, 0 removed, 0 moved, 0 resized

Sign-off counts 48 rerouted nets, within ECO 1's bound of 52, and all seven
frozen items unchanged.

A fresh checkout of commit 89340b9, with an empty build folder, ran ``make
eco eco1`` at eight threads and wrote final DEFs identical to the ones
signed off (MD5 ``c9dd581a...`` for route_14, ``b69aca43...`` for
eco1_04).

Figures
-------

Sign-off's figures at SS unless the row names another corner. The clock
report, the SLVT count and the shift timing are the project's own.

================================== ============= ============= =============
figure                             eco1_03       route_14      eco1_04
                                   (release 1.4) (base)        (released)
================================== ============= ============= =============
setup, functional mode, SS         +19.2 ps      +34.5 ps      +34.5 ps
hold, both modes, FF               +8.9 ps       +8.6 ps       +8.6 ps
power on the workload, SS          76.7 mW       75.2 mW       75.2 mW
cells after synthesis              72,840        73,379        73,379
standard-cell area with spares     12,571 um2    12,536 um2    12,536 um2
insertion delay, clock report      288.2 ps      285.7 ps      285.7 ps
port registers from the mean       22.1 ps       15.1 ps       15.1 ps
clock slew, TT                     40.0 ps       35.4 ps       35.4 ps
IR drop, VDD and VSS               1.33%, 1.54%  1.29%, 1.44%  1.29%, 1.44%
SLVT share, spares left out        15.5%         17.1%         17.1%
wire length                        808,082 um    809,538 um    809,694 um
floorplan check lines passed       19 of 19      19 of 19      19 of 19
farthest cell from a cluster       20.4 um       22.0 um       22.0 um
longest ECO 1 pair                 27.7 um       -             29.3 um
scan_en to enables, setup SS       +6,258.8 ps   +6,287.5 ps   +6,286.8 ps
scan_en to enables, hold FF        +36.5 ps      +52.9 ps      +52.9 ps
timing models against flat timing  0.75 ps       not built     0.49 ps
first quad, sign-off's bench       16 cycles     19 cycles     19 cycles
================================== ============= ============= =============

The first-quad row of eco1_03 comes from release 1.4's bench, which did not
yet measure small triangles beyond one block. The worst setup path of both
levels now runs inside hierarchical Z, from ``u_hiz.s7_group`` to
``u_hiz.s8_group``, at +34.5 ps. The paths of setup's multiplier and of Z
bank 3's macros, the worst of route_13, keep more than that on this
placement. The SLVT share rose by 1.6 points and stays far under its limit
of 32%. The cause of the rise was not traced.

Sign-off runs
-------------

The base ran its own checks and a whole recording sign-off run with
``SIGNOFF_RECORD=1 bash scripts/signoff_checks.sh base`` from 22:33, its
sign-off run from 23:00. ECO 1 ran the same script with ``eco1`` from
23:02, its sign-off run from 23:28. Both recording runs wrote their rows of
``runs/signoff.csv``. Each ended open on the first-quad goal alone::

    PASS  gatesim      24 of 24 items passed, 3296 s
    PASS  drc          3 of 3 items passed, 3867 s
    PASS  mutants      2 of 2 items passed, 3982 s
    OPEN  goals        10 of 11 items passed, 0 s
    SIGNOFF OPEN vrast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 3899 s
    PASS  mutants      2 of 2 items passed, 4005 s
    OPEN  goals        15 of 16 items passed, 0 s
    SIGNOFF OPEN vrast_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The goal reads ``bench_first_quad_cycles fail 19 (at most 17)`` on both
levels. The gate simulation ran the top-level bench's runs ``reset`` and
``preempt_pending``, which had stalled on release 1.4's RTL, on both
netlists and passed them, as it passed the other runs. The bench's check
passed all 15 of its items, and coverage reached 99.6% of lines and 98.9%
of branches.

Of the project's own checks, the base passed 10 of 11 and ECO 1 18 of 19.
On both, the latency check of the final netlist fails on the same goal::

    latency: bench_first_quad_cycles                  19            17  MISS
    latency: miss: bench_first_quad_cycles is 19, must be at most 17
    LATENCY FAIL

The mutant check caught 29 of 30 in the main draw and 18 of 20 in the
control draw. Its new survivor, bit 0 of the refund stuck at 0, fails the
unit-level top, as the run record "Surviving mutants" gives.

DRC windows
-----------

``make drc-windows`` over the default draw of ``vrast_eco1`` and 12 seeded
draws on eco1_04, each ``signoff run signoff/vrast_eco1.toml --only drc
--seed N`` with an ``--out`` of its own, taken in release 1.4's order,
reads::

    drc windows: build/signoff/drc_seed_8/drc: 98 windows, 98 new, 98 covered in all
    drc windows: build/signoff/drc_seed_12/drc: 98 windows, 67 new, 165 covered in all
    drc windows: build/signoff/drc_seed_35/drc: 98 windows, 47 new, 212 covered in all
    drc windows: build/signoff/drc_seed_25/drc: 98 windows, 34 new, 246 covered in all
    drc windows: build/signoff/vrast_eco1/drc: 98 windows, 23 new, 269 covered in all
    drc windows: build/signoff/drc_seed_33/drc: 98 windows, 12 new, 281 covered in all
    drc windows: build/signoff/drc_seed_34/drc: 98 windows, 14 new, 295 covered in all
    drc windows: build/signoff/drc_seed_10/drc: 98 windows, 10 new, 305 covered in all
    drc windows: build/signoff/drc_seed_43/drc: 98 windows, 8 new, 313 covered in all
    drc windows: build/signoff/drc_seed_30/drc: 98 windows, 8 new, 321 covered in all
    drc windows: build/signoff/drc_seed_64/drc: 98 windows, 6 new, 327 covered in all
    drc windows: build/signoff/drc_seed_27/drc: 98 windows, 7 new, 334 covered in all
    drc windows: build/signoff/drc_seed_39/drc: 98 windows, 8 new, 342 covered in all
    drc windows: 342 of 486 covered, 144 left

Every draw passed with no judged marker. Each seeded draw took 25 to 29
minutes at three cores, two at a time beside the sign-off runs. The base's
default draw covered the same 98 windows as ECO 1's.

What failed or was not checked
------------------------------

- The first-quad goal fails on both levels at 19 cycles against 17, in
  sign-off's bench and in the project's latency check of the final netlist,
  so neither level is signed off with ``SIGNOFF PASS`` and no release run
  was made. No RTL change was made for it. The goal stays on the pending
  list in ``tb/pending`` with its figure and cause.
- Sign-off's mutant check keeps the refund's bit 0 as a survivor, since it
  runs only the top-level bench. The unit-level top catches it.
- Sign-off's DRC deck covered 342 of the 486 windows of eco1_04 in 13
  draws, so 144 are not checked by the deck, and the detailed router's own
  check, which found no violation, stands in for them. The windows of ECO
  1's nets were not counted apart.
- The runs above read one development build. No ``make signoff`` ran on a
  fresh checkout.
- The rows E-1 and E-3 of the design review stay open. ECO 1 took spares of
  five north clusters and three clusters of the grid.
