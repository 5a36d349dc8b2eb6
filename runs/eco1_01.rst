ECO 1: scan_out held low outside scan shift
===========================================

In release 1.1 each chain's last flop drove its ``scan_out`` pin in every
cycle, so the 16 pins carried functional data outside scan shift and were
unknown after a reset, since most chains end on flops without a reset. A
cluster top that runs a four-state reset check would see X on all sixteen.
ECO 1 gates each ``scan_out`` with ``scan_en`` on the routed base layout,
from spare cells and on the metal and via layers alone. eco1_01 is that ECO
on route_11, the base layout of release 1.2.

Change
------

``flow/eco1.tcl`` runs on the base's routed database in a flow variant of
its own. It finds the free spare AND2 cells by query (every input on a tie
net, the output open), pairs each scan output's port buffer with the nearest
free one, moves the chain's end from the buffer to input A, connects input B
to the nearest net of the ``scan_en`` buffer tree and lets the gate drive
the buffer on a new net. The port's own net and wire stay as they are. Only
the touched nets are routed again, and the stage fails if a cell was added,
removed, moved or resized. The stage's report::

    eco1: 114 free spare AND2 cells
    eco1: scan_en tree of 565 nets
    eco1: scan_out[10] through spare_006_and2_0 (AND2x2_ASAP7_75t_R), 47.1 um from scan_out_10_buffer; A on net10903, B on scan_en_leaf_207, 1.6 um from its nearest pin
    eco1: 48 nets to route again: ...
    eco1: 0 cells added, 0 removed, 0 moved, 0 resized

The gates sit ahead of the port buffers rather than between buffer and pin,
because sign-off wants a buffer between each switching port and the logic.

================================== ========================================
figure                             eco1_01
================================== ========================================
spares used                        16 AND2x2 (RVT) in 8 clusters
distance from gate to port buffer  0.9 to 47.1 um
nets routed again                  48: 16 chain ends, 16 new gate outputs,
                                   8 leaf nets of the ``scan_en`` tree and
                                   8 tie nets
cells added, removed, moved,       0, 0, 0, 0
resized
detailed router violations         0
antenna violations                 0
================================== ========================================

The sign-off configuration ``signoff/vrast_eco1.toml`` holds the same locked
limits and power goal as the base's and freezes the layout against the
base's final DEF::

    [frozen]
    start = "build/flow/results/asap7/vrast/eco/6_final.def"
    keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

Its own targets bound sign-off's figures of the ECO: at most 48 nets
rerouted, and no cell added, removed, moved or resized. The targets were
added after the first sign-off run, which read 48 nets and four zeros.

Tests
-----

The test changes are patches in ``eco/eco1`` that make applies to a copy of
the benches and scripts. The four-state reset bench also requires
``scan_out`` to be low in every cycle in which ``scan_en`` is low, and a
watch over the top bench's workload requires the same. The shift timing
also times ``scan_en`` through the gates to ``scan_out``. ``make eco1-bad``
runs all three on the base layout, where each fails as it should::

    [1] ERROR scan_out 1xxxxxxxxxxxxxx1 with scan_en low
    [322] scan_out not low in 321 of 321 cycles with scan_en low
    RESET FAIL
    scan_out not low in 70724 of 70724 cycles with scan_en low
    SCAN OUT FAIL
    shift: FAIL no scan_en to scan_out path
    shift: FAIL 0 of 16 scan outputs timed from scan_en

On eco1_01 the same tests pass. ``scan_out`` is low in all 321 cycles of the
reset bench and in all 70,724 cycles of the workload, and the scan shift
simulation passes through all 16 chains. The shift timing of the ``scan_out``
paths at the shift period of 10 ns, with the layout's own SPEF::

    shift:   last flop to scan_out                  16 paths, worst setup slack   6597.9 ps at scan_out[0]
    shift:   scan_en to scan_out                    16 paths, worst setup slack   3489.0 ps at scan_out[14]
    shift:   scan output gate inputs                32 pins, worst slew    134.7 ps at spare_006_and2_1/A
    shift:   last flop to scan_out                  16 paths, worst hold slack     89.9 ps at scan_out[7]
    shift:   scan_en to scan_out                    16 paths, worst hold slack    136.0 ps at scan_out[3]

The slowest gate input is the 47 um wire from chain 10's end to its gate in
cluster 6, whose slew of 134.7 ps at SS stays under the cells' limit of
320 ps, which sign-off's electrical check holds it to. From
``scan_en`` the budgets of both ports leave 4 ns of the shift period, and
the path takes about 0.5 ns.

Results
-------

Sign-off ran on route_11 as ``vrast`` and on eco1_01 as ``vrast_eco1``. Its
frozen check compared eco1_01 with route_11's final DEF and found no change
in any of the seven items::

    frozen ports 0 changes
    frozen base_layers 0 changes
    frozen placement 0 changes
    frozen clock_tree 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes

The functional mode holds ``scan_en`` low, so the gates make ``scan_out``
constant there and the ECO changes no functional path. The 16 outputs drop
out of the functional timing, which is why 16 fewer endpoints are timed.

====================================== ============== ==============
figure                                 route_11       eco1_01
====================================== ============== ==============
setup, functional mode, SS             +35.5 ps       +35.5 ps
setup, shift mode, SS                  +6,559.2 ps    +6,558.4 ps
hold, both modes, FF                   +9.2 ps        +9.2 ps
last flop to ``scan_out``, setup, SS   +6,649.5 ps    +6,597.9 ps
last flop to ``scan_out``, hold, FF    +74.1 ps       +89.9 ps
``scan_en`` to ``scan_out``, setup, SS not a path     +3,489.0 ps
``scan_en`` to ``scan_out``, hold, FF  not a path     +136.0 ps
timed endpoints                        56,110         56,094
power on the workload, SS              77.637 mW      77.637 mW
wire length                            801,292 um     801,607 um
wire length on M6                      182,378 um     182,491 um
vias                                   885,860        885,955
clock insertion, clock report, SS      272.1 ps       272.1 ps
IR drop, VDD and VSS                   1.30%, 1.65%   1.30%, 1.65%
DRC markers judged, default draw       0              0
DRC markers of stock classes, not      85,350         85,359
judged
nets rerouted (sign-off)               none           48
====================================== ============== ==============

Not run
-------

The first sign-off run of ``vrast_eco1`` passed 30 checks and failed only
its record check, because ``runs/signoff.csv`` held no row for the new
level yet::

    error run: runs/signoff.csv has no row for vrast_eco1: run once with --record, and commit it

A recording run then wrote the level's rows, as the record "Release 1.2"
gives. The scan shift simulation and the workload run the netlist with zero
cell delay, so the gates' own delay is seen only in the shift timing. The
shift timing of the ``scan_out`` paths uses the flow's SPEF of the layout,
not sign-off's extraction. Sign-off's DRC deck ran on its default draw of
98 windows here. The record "DRC windows of release 1.2" gives which
windows, those that the ECO's nets cross among them, were drawn by further
seeds and which were not.
