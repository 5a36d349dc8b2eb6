# Bad floorplan for the frozen outline check, applied to the placed DEF: a
# larger 6:1 die, and one primitive store macro turned.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 540000 90000 ) ;/
s/\(u_prim_store\.u_sram_1\.u_macro fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
