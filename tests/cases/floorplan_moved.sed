# Bad floorplan for the frozen outline check, applied to the placed DEF: a
# larger 6:1 die, one primitive store macro turned, and one primitive input
# register placed 150 um from the west edge.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 540000 90000 ) ;/
s/\(u_prim_store\.u_sram_1\.u_macro fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
s/\(u_prim_in\.port_data\\\[0\\\]\$_DFF_P_ [A-Za-z0-9_]* + PLACED ( \)[0-9]* \([0-9]* ) [A-Z]* ;\)/\1150000 \2/
