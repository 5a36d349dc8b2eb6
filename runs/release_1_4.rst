Release 1.4
===========

Release 1.4 keeps release 1.3's RTL and lays the block out again, so that
the project's own floorplan check passes on the final layouts and ``make
signoff`` can end without a failure. It fixes the spare clusters where the
spare step puts them, pairs ECO 1's scan outputs with spares for the
shortest longest wire, takes padding buffers out of late clock branches and
holds every port net before the repair after the clock tree. route_13 is
the new base layout and eco1_03 is ECO 1 on it, the released layout. This
record gives the causes, the fixes, the layouts and their sign-off runs.

Causes and fixes
----------------

The spare step placed each cluster beside its candidate point but left the
cells movable, off the site grid and often on a tap cell, so detailed
placement legalized them. On route_12 it spread ``spare_002`` over 1.1 x
5.4 um of rows, and the floorplan check, which allows a cluster 5 um, failed
on both levels of release 1.3 (design review E-12). The step now puts each
cluster on the sites of two adjacent rows, clear of their tap cells and end
caps, moving it along the rows to the nearest start beside a tap where one
is in the way. It fills the lower row first with the widest cells that fit,
so both rows stay within the cluster's 4.32 um, and fixes every cell. The
candidate points and the 8 um rule are release 1.3's, and the same 57
clusters come out. Release 1.3's trial, which also kept the clusters out of
the station columns, had lost a cluster to the 8 um rule.

ECO 1 paired scan outputs with spares nearest pair first, which left one
output 45.4 um from its gate on route_12 (E-6). It now bisects over the
distances for the smallest bound within which every output finds a spare of
its own, by augmenting paths, and takes that matching.

The first layout with fixed clusters, spares_t2, showed two faults that
route_12 had escaped by chance. Its own clock report failed::

    clock: 13181 registers, arrival mean 265.6 ps, from 251.3 to 301.3 ps, skew 50.0 ps; 114 spare flops left out
    clock: insertion delay 301.3 ps at the slow corner, at u_prim_in.port_data[166]$_DFF_P_/CLK, limit 300.0 ps
    clock: FAIL insertion delay over the limit

The latest 370 registers were the west port registers under one leaf
branch. Their clock path ran through two chains of buffers of fanout one
placed side by side, at 75.8, 51.0 um and at 61.1, 71 um, which the tree
builder adds to pad a branch that it finds early. After routing, the padded
branch came 36 ps after the registers' mean, as route_12's west port
registers had come 30 ps after it (E-15). After the tree and the SRAM gate
balancing, the flow now removes the padding buffer above the branch whose
registers are latest on average, while they lie more than 15 ps after the
mean of all registers. A padding buffer is one whose driver and single load
both stand within 10 um of it, so no repeater of a long wire goes. On
route_13 one round removed ``clkbuf_7_0_0_clk`` above the 370 registers::

    clock repair: round 1, clkbuf_7_0_0_clk removed, its 370 registers at +29.9 ps from the mean 300.6 ps

The sign-off run of spares_t2's ECO level, stopped once the layout was
superseded, had failed sign-off's electrical check::

    FAIL  electrical   12 of 13 items passed, 1173 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: quad_ready

The repair after the clock tree had moved ``_089584_``, a gate of the east
port's load enables, onto the net of ``quad_ready`` beside its buffer
(E-14). The flow now holds every port net before that repair and stops if a
port already meets logic. On route_13 the step held 914 port nets, and
``quad_ready`` drives its buffer alone.

Layouts
-------

route_13 is the flow's layout of commit d4e2181, and eco1_03 is ECO 1 on it.
The flow ran from the clock tree once more after only a comment of the
clock step had changed, and wrote a final DEF identical to the first. Outline, pins and pin order, macro positions and
orientations and station columns are release 1.3's, and the floorplan check
passes all 19 lines on both final layouts::

    PASS spare_clusters: 57 clusters of 20 cells, SPARE_CLUSTERS 57; 0 incomplete ; 133.0 um2, 1.05% of the other standard cells
    PASS spare_reach: farthest cell 20.4 um from a cluster (_099270_), limit 40 um; 3203 cells between or beside macros, farthest 49.1 um (hold27125), limit 55 um; 37 clusters in the north half, 6 at the north pins, by port registers: west_ports 2, east_ports 3

The three east clusters now stand in the east column, where route_12's
``spare_002`` had been moved 21 um west of it. The first global route left
an overflow of 45 gcell edges, none short of tracks, against 22 on route_12,
all of it within 10 um of the west edge in the north-west corner, by the
west pins, and the detailed router
finished with no violation.

ECO 1 paired the 16 scan outputs with spares of nine clusters, the farthest
27.7 um from its port buffer, and routed 50 nets again with no cell added,
removed, moved or resized::

    eco1: 114 free spare AND2 cells
    eco1: every scan output paired within 27.7 um of its gate
    eco1: 50 nets to route again: _009894_ net11269 net11273 ... spare_036_low spare_039_low
    eco1: 0 cells added, 0 removed, 0 moved, 0 resized

Sign-off counts 51 rerouted nets. The detailed router also rewired
``net20384``, the short output net of a hold buffer near the north pins,
on M2 and M3. The frozen items held, and ECO 1's bound of 52 nets stands.

Figures
-------

Sign-off's figures at SS unless the row names another corner. The clock
report, the SLVT count and the shift timing are the project's own.

================================== ============= ============= =============
figure                             eco1_02       route_13      eco1_03
                                   (release 1.3) (base)        (released)
================================== ============= ============= =============
setup, functional mode, SS         +13.7 ps      +16.8 ps      +19.2 ps
hold, both modes, FF               +6.5 ps       +8.9 ps       +8.9 ps
power on the workload, SS          76.6 mW       76.7 mW       76.7 mW
insertion delay, clock report      286.1 ps      288.2 ps      288.2 ps
port registers from the mean       29.5 ps       22.0 ps       22.1 ps
clock slew, TT                     42.7 ps       40.0 ps       40.0 ps
IR drop, VDD and VSS               1.37%, 1.54%  1.33%, 1.54%  1.33%, 1.54%
standard-cell area with spares     12,589 um2    12,571 um2    12,571 um2
SLVT share, spares left out        14.8%         15.5%         15.5%
wire length                        809,780 um    807,878 um    808,082 um
floorplan check lines passed       18 of 19      19 of 19      19 of 19
farthest cell from a cluster       34.2 um       20.4 um       20.4 um
longest ECO 1 pair                 45.4 um       -             27.7 um
scan_en to enables, setup SS       +6,245.0 ps   +6,258.0 ps   +6,258.8 ps
scan_en to enables, hold FF        +45.6 ps      +36.3 ps      +36.5 ps
timing models against flat timing  0.89 ps       not built     0.75 ps
================================== ============= ============= =============

Setup gained 5.5 ps against release 1.3. The worst path of eco1_03 runs
between two registers of setup's multiplier, ``u_setup.operand_a`` to
``u_setup.s2_product_x0``. The port registers' worst arrival dropped from
29.5 to 22.1 ps after the mean, since the west port branch lost its padding.
With sign-off's own extraction, ``make clock-latency`` reads an insertion
delay of 293.2 ps at the SRAM ``u_prim_store.u_sram_1``, against 288.2 ps
with the flow's SPEF.

Sign-off runs
-------------

The base ran its own checks and a whole recording sign-off run with
``SIGNOFF_RECORD=1 bash scripts/signoff_checks.sh base`` from 16:47. ECO 1's
recording sign-off run, ``signoff run signoff/vrast_eco1.toml -j 4
--record``, started beside it, and its own checks ran from 17:12 with the
same make commands as the script, one after the other, with ``make
clock-latency`` after its sign-off run. Both recording runs wrote their rows
of ``runs/signoff.csv``. ECO 1's run passed::

    PASS  frozen       7 of 7 items passed, 244 s
    PASS  electrical   13 of 13 items passed, 1880 s
    PASS  mutants      2 of 2 items passed, 3627 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS vrast_eco1: 30 passed; not applicable: antenna, levels, faults, record

The base's recording run passed as well::

    PASS  drc          3 of 3 items passed, 3519 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS vrast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path runs from Z bank 3's first macro into its second, at
+16.8 ps. On eco1_03 that path keeps at least +19.2 ps, the slack of a path
in setup's multiplier. The 2.4 ps between the levels, which share every
cell and every wire but ECO 1's 51 nets, was not traced.

On the same build, ``signoff run signoff/vrast_eco1.toml --release -j 8``
then ran from 20:01 and compared its figures with the recorded rows::

    PASS  mutants      2 of 2 items passed, 1922 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vrast_eco1: 31 passed; not applicable: antenna, levels, faults

All 18 of the ECO level's own checks passed, the views and their LEF and
Liberty checks and bad cases and ``make clock-latency`` among them, and all
ten of the base's.

DRC windows
-----------

``make drc-windows`` over the default draw of ``vrast_eco1`` and 12 seeded
draws on eco1_03, taken in release 1.3's order, reads::

    drc windows: build/signoff/drc_seed_8/drc: 98 windows, 98 new, 98 covered in all
    drc windows: build/signoff/drc_seed_12/drc: 98 windows, 66 new, 164 covered in all
    drc windows: build/signoff/drc_seed_35/drc: 98 windows, 41 new, 205 covered in all
    drc windows: build/signoff/drc_seed_25/drc: 98 windows, 33 new, 238 covered in all
    drc windows: build/signoff/vrast_eco1/drc: 98 windows, 21 new, 259 covered in all
    drc windows: build/signoff/drc_seed_33/drc: 98 windows, 16 new, 275 covered in all
    drc windows: build/signoff/drc_seed_34/drc: 98 windows, 18 new, 293 covered in all
    drc windows: build/signoff/drc_seed_10/drc: 98 windows, 12 new, 305 covered in all
    drc windows: build/signoff/drc_seed_43/drc: 98 windows, 8 new, 313 covered in all
    drc windows: build/signoff/drc_seed_30/drc: 98 windows, 9 new, 322 covered in all
    drc windows: build/signoff/drc_seed_64/drc: 98 windows, 7 new, 329 covered in all
    drc windows: build/signoff/drc_seed_27/drc: 98 windows, 7 new, 336 covered in all
    drc windows: build/signoff/drc_seed_39/drc: 98 windows, 7 new, 343 covered in all
    drc windows: 343 of 486 covered, 143 left

Every draw passed with no judged marker. Each seeded draw took 19 to 26
minutes at three or four cores, up to four at a time. The base's default
draw covered the same 98 windows as ECO 1's.

What failed or was not checked
------------------------------

- spares_t2 failed its own clock report and sign-off's electrical check, as
  the section Causes and fixes gives, and was not taken. Its sign-off runs
  were stopped before their verdicts once route_13 replaced it.
- Sign-off's DRC deck covered 343 of the 486 windows of eco1_03 in 13
  draws, so 143 are not checked by the deck, and the detailed router's own
  check, which found no violation, stands in for them. The windows of ECO
  1's nets were not counted apart.
- The own checks and the sign-off run of the ECO level were started by hand
  in the order that ``scripts/signoff_checks.sh`` runs them, not by the
  script, so that they could run beside the base's. No ``make signoff`` ran
  on a fresh checkout, and the base level had no ``--release`` run. The
  runs above read one development build.
- The rows E-1 and E-3 of the design review stay open. The spare flops are
  not scan flops, and the north clusters hold 12 AND2 cells for 16 scan
  outputs. ECO 1 took spares of five north clusters and four clusters of
  the grid.
- The integration notes' figures for the clock driver's effect, the gap
  between early and late arrival without the derate and the shift of
  sign-off's extraction on eco1_03 come from the committed clock report
  script run on copies of the constraints with the derates removed or the
  driver changed, outside any make target. Two of those runs reproduced
  ``make clock-latency`` and the ECO level's clock report exactly. The
  clock pin's transition and the gap at the earliest register, which that
  script does not print, were left out of the notes.
