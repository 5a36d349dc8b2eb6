Stations for the attribute pipe and the port registers
======================================================

Cause
-----

The first bus report, on route_03, found all four attribute stages between
405 and 460 um, so the first segment carried the bus 400 um from the west
pins on M6. route_05 placed them the same way, with 75 ps to spare on the
first segment. The credit register stood 272 um from its pins, and on
route_03 the acknowledge port registers stood up to 88 um from theirs. The placer
had no reason to spread a chain of four registers with nothing between them,
and it pulls a port register towards the logic that drives it.

Fix
---

``flow/stations.tcl`` runs before global placement and puts registers into
inclusive regions, which hold their members and let other cells share the
space. The attribute stages stand at the west end just east of the save
area, at a third and two thirds of the strip, and at the east edge. The
credit register joins the first stage, and the quad, acknowledge and last
attribute registers take the column east of the replay window.

The first trial (stations_fail) also held the primitive input registers in
the 6 um column west of the save area. Detailed routing then stopped with
violations over the save area::

    [WARNING DRT-9910] 986 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1101 to 1127 in
    16 passes). Cure: fewer wires over blocks (most over u_ctx.u_sram_0.u_macro)

Every net from those registers into setup had to cross the save area from a
column that already held the pins. The committed hook (commit 7b1f980, run
route_06) leaves the primitive input registers free, and they settle just
east of the save area.

Result
------

========================================= ============ ============
figure                                    route_05     route_06
========================================= ============ ============
attribute stages, x mean (um)             405 to 460   57 to 526
slack, attr_in to stage 1 (ps)            +74.8        +230.9
credit register from its pins (um)        272          59
flow's worst setup after the ECO, SS      +1.0 ps      +8.7 ps
flow's worst hold after the ECO, FF       +7.0 ps      +7.1 ps
ECO hold buffers                          66           9
global-route overflow                     3            1
router violations                         0            0
standard-cell area with taps (um2)        12,409       12,475
========================================= ============ ============

Both columns come from ``make bus-report`` on the ECO layouts. A fresh build of commit 7b1f980 in
the main build folder gave a DEF and netlist identical to route_06.

Whole sign-off run
------------------

``signoff run signoff/vrast.toml -j 4 --record`` on route_06 after the ECO
stage, from a checkout of commit 88f68c6, took 59 minutes and passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vrast: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

======= ========== ============== ============== ========================
mode    corner     setup WNS      hold WNS       worst path
======= ========== ============== ============== ========================
func    SS         +14.3 ps       +17.9 ps       setup into a product
func    TT         +191.9 ps      +12.3 ps       setup, Z bank read to write
func    FF         +285.2 ps      +7.0 ps        hold on a scan path
shift   SS         +6,561.3 ps    +17.9 ps       setup from ``quad_ready``
======= ========== ============== ============== ========================

The clock slew at TT was 30.7 ps at worst against 60, the port registers
arrived within 21.0 ps of their mean against 47.2, and the drop was 1.28% on
VDD and 1.71% on VSS against 3%. Power on the workload at SS was 121.2 mW.
The record check had nothing to compare, since the run wrote
``runs/signoff.csv``.

The DRC deck ran on a sample of 98 of the die's 486 windows, as sign-off
draws it, and 84,469 markers in 15 rules that stock blocks also break were
not judged. Four more draws of the DRC check alone, ``--only drc --seed N``
for N from 2 to 5, passed on the same layout. The draws may overlap, so
they do not cover every window.
The macros are black boxes with their LEF pins, and ASAP7 has no LVS deck,
so LVS traced the metal to the cells' pins without extracting devices.

Rebuild from a fresh checkout
-----------------------------

``make signoff`` in a fresh checkout of commit d405e73, with an empty build
folder, rebuilt synthesis, the flow and the ECO stage in about 5 minutes. The
final DEF and netlist equalled those of route_06 line for line, leaving out
their headers. The project's own checks passed, and the whole sign-off run
passed with the record check::

    signoff: failed: none
    9 passed, 0 failed
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vrast: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
