Long paths found in synthesis
=============================

Synthesis relaxes the whole clock when one path is far out of reach, so the
first runs gave no useful slack. Each run below freed the period (effort
high, area trade-off 3) to find the path that limits it, and the next change
mended that path in the RTL.

======== ============ ========== =====================================================
commit   pixels       period     latest path
======== ============ ========== =====================================================
c8091d7  16           1,112 ps   u_fine.count to u_fine.tile_left
a246dcf  16           986 ps     u_quad_out.head to u_quad_out.ring_count
ee894d0  8            786 ps     u_regs.reg_rdata to the reg_rdata port budget
======== ============ ========== =====================================================

The fine rasterizer read the tile queue, formed the tile's origin edge values
and ran the block-corner tests in the cycle into edge 10. The Z stage now
forms the block masks of all four tiles of a group in the cycle into edge 8,
so edge 10 only selects a tile and its mask. Setup's shared multipliers took
their operands through a select driven by one register with a fan-out of
130; the operands are now registers themselves.

The retire prefix rotated the 64 compare bits by the head and counted the
leading ones with a running sum, all inside the head's own loop. It now finds
the first blocked entry at or after the head, or else from slot 0, with two
priority encoders.

At 786 ps the internal paths left are the Z stage's group to its depth
ranges and masks (about 770 ps), the retire head (770 ps) and setup's
multipliers. These figures are synthesis estimates. Placement follows in its
own record.
