# LEF case: no obstruction on M7
# Expect: the LEF has no OBS on M7
/^\s*OBS\s*$/,/^\s*END\s*$/s/LAYER M7\s*;/LAYER M8 ;/
