Cell count and pixels a cycle
=============================

The first synthesis of the complete RTL, with ``PIXELS_PER_CYCLE`` at 16
(commit c8091d7), gave 65,962 cells with 13,195 registers. It missed the
943 ps clock by 978 ps, so synthesis relaxed every path and built its adders
as ripple chains. That count is therefore low, and it was not used for the
choice of size.

Once the long paths were mended (commit a246dcf and the retire prefix of
commit ee894d0), both sizes were synthesized from the same RTL with the
project's synthesis script, at the slow corner, and both met the clock by the
synthesis layout estimate.

================== ========= ========== ========== ==================
pixels a cycle     cells     registers  area um2   slack estimate
================== ========= ========== ========== ==================
16                 81,285    13,716     23,710     +24 ps
8                  74,832    13,064     22,886     +15 ps
================== ========= ========== ========== ==================

The specification plans about 50,000 cells and asks for the size that comes
nearer to it, so ``PIXELS_PER_CYCLE`` is 8. Both counts lie well over the
plan. Registers are kept as written for the equivalence and register
checks, which adds about 5% of cells, and the fine rasterizer's tile queue and
tile stage cost the same at either size. The sign-off bound on size is 1.5
times the locked 100,000 cells, so neither count is at risk there.

At 8 pixels a cycle the quad port carries two lanes, and the workload run
prints ``quad_rate`` 1.980 against ``quad_lanes`` 2.

The SLVT share of the placed netlist at 8 pixels is 11.4% (9,315 of 81,689
standard cells after the scan swap and placement buffering), against the
limit of 32%.
