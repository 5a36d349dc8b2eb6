First placement of the full design
==================================

Run place_01 took commit ee894d0 (``PIXELS_PER_CYCLE`` = 8) through the
flow to global placement with ``make place`` and timed the placed database at
the slow corner, with placement parasitics, ideal clocks, the scan flops
swapped in and the chains stitched. The die came out at 539.46 x 89.91 um
(core 537.30 x 87.75 um) for 52.6% utilization at 6:1.

Before any repair, 205 endpoints in setup missed, the worst by 277 ps, and
the scan outputs missed by up to 385 ps::

    scan_out[0] (output)                  443.50  828.67 -385.17 (VIOLATED)
    u_setup.s1_box_empty$_DFF_P_/D        887.16 1163.91 -276.75 (VIOLATED)
    u_setup.operand_a[2][19]$_DFF_P_/D    891.22 1164.12 -272.91 (VIOLATED)

=========== ========== ======== ================================================
unit        endpoints  worst    cause
=========== ========== ======== ================================================
u_setup     205        -277 ps  bounding box, top vertex, start group and corner
                                differences in the cycle into edge 1
u_fine      190        -116 ps  an unbuffered net of fan-out 10 in front of the
                                sample tests
u_hiz       87         -48 ps   new block masks in the cycle into edge 8
u_quad_out  20         -32 ps
u_ctx       15         -14 ps
=========== ========== ======== ================================================

The scan outputs and many setup paths start at a port register whose output
also feeds a chain end across the die, with a slew of 729 ps, which
placement repair buffers. A rebalanced setup (edge constants formed without
the start group, box and start group spread over edges 1 and 2) was written
and checked bit for bit on 800,000 triangles, but it moved the worst path
to its record stage and was not taken.

The same commit after the clock tree and its timing repair (run cts_01,
commit 847deef, same RTL) timed at the slow corner with propagated clocks
and placement parasitics::

    worst slack max 4.18
    tns max 0.00
    worst slack min 22.65

========== ============= ============= ==========
stage      setup WNS     setup TNS     hold WNS
========== ============= ============= ==========
placed     -385 ps       -28,950 ps    +19 ps
clock tree +4.2 ps       0             +22.7 ps
========== ============= ============= ==========

The SLVT share of the placed netlist is 11.4% (9,315 of 81,689 standard
cells). Fast-corner hold was not timed in this run.
