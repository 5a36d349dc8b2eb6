# Bad floorplan for the west column check, applied to the placed DEF: one
# primitive input register moved 1.5 um west of the column, into the save
# area's halo.
s/\(u_prim_in\.port_data\\\[100\\\]\$_DFF_P_ [A-Za-z0-9_]* + PLACED ( \)[0-9]* \([0-9]* ) [A-Z]* ;\)/\151618 \2/
