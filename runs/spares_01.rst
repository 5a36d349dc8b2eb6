Spare cells in the base layout
==============================

Release 1.1 had no spare cells, so any fix after tape-out would have needed
new base-layer masks for all twelve copies of the block. spares_01 is the
first layout with the spare-cell step of commit ff2c672, built from release
1.1's synthesis with everything else unchanged.

Change
------

The step runs after global placement, once the scan chains are stitched. It
places 57 clusters of 20 cells on a 25 um grid along three bands, beside each
end's port registers and along the north pins, as the specification's
section Spare cells describes. Every input is tied low, the flops' clocks
too, and every spare is ``dont_touch``. The step's report::

    spares: 57 clusters of 4.32 um width on two rows (west_ports 2, east_ports 3, north_pins 6, grid 46)
    spares: 133.0 um2 of spare cells, 1.17% of the 11361.2 um2 of other standard cells

The flow's repair steps left the clusters alone. The tie cells drive 42
inputs each, which the repair reported and left as they are::

    [WARNING RSZ-9918] 57 constant output(s), such as spare_000_tie/L, hold too many pins or too much wire and were left so.

The floorplan check of the routed layout::

    PASS spare_clusters: 57 clusters of 20 cells, SPARE_CLUSTERS 57; 0 incomplete ; 133.0 um2, 1.05% of the other standard cells
    PASS spare_reach: farthest cell 27.4 um from a cluster (hold18489), limit 40 um; 2452 cells between or beside macros, farthest 50.7 um (u_prim_in.prim_credit\[2\]$_DFF_P_), limit 55 um; 39 clusters in the north half, 6 at the north pins, by port registers: west_ports 2, east_ports 2

The first reach check held every cell to 40 um and failed at 51.7 um on the
placed layout. The cells beyond 40 um stood in the macro channels and in the
2 um gap between the save area and the store, where no cluster may stand,
so the check now allows 55 um there.

The clock report stopped on the spare flops, whose tied clock pins have no
arrival, and now counts them apart.

Results
-------

Sign-off ran its logic, timing and layout groups on spares_01 (SIGNOFF
PARTIAL, 19 passed, with frozen and antenna not applicable). The
project's scan shift, four-state reset and shift timing checks passed.

================================== ============ ============
figure                             route_09     spares_01
================================== ============ ============
setup, func, SS                    +31.0 ps     +32.0 ps
hold, FF                           +8.8 ps      +8.8 ps
power on the workload, SS          78.09 mW     78.03 mW
spare cells' power, SS             none         0.003 mW
insertion delay, SS (clock report) 291.8 ps     268.3 ps
register skew (clock report)       45.7 ps      37.5 ps
worst port register from the mean  32.2 ps      22.4 ps
clock slew at TT                   33.2 ps      24.8 ps
IR drop, worse rail                1.64%        1.64%
standard-cell area (sign-off)      12,432 um2   12,591 um2
spare-cell area                    none         133 um2
SLVT share, spares left out        17.1%        15.3%
M6 wire length                     178,856 um   177,170 um
detailed router violations         0            0
scan shift hold between flops, FF  +9.2 ps      +9.2 ps
================================== ============ ============

The spares change nothing before the detailed placer, which moves the cells
that global placement had put where the clusters stand. That gave a
different clock tree, whose latest register arrives 23.5 ps earlier. The
difference is build-to-build variation of the tree, not an effect of the
spares, so the insertion margin is not counted on.

Not run
-------

DRC, LVS, the gate simulations, the hand-off views and the Liberty check
were not run on spares_01, since the floorplan changes of release 1.2 follow
it.
