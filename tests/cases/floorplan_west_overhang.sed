# Bad floorplan for the west column check, applied to the placed DEF: one
# primitive input register whose origin lies in the column and whose box
# crosses its east edge by about 0.7 um.
s/\(u_prim_in\.port_data\\\[101\\\]\$_DFF_P_ [A-Za-z0-9_]* + PLACED ( \)[0-9]* \([0-9]* ) [A-Z]* ;\)/\160500 \2/
