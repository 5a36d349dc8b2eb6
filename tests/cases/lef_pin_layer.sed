# LEF case: reg_req on M4 instead of M5
# Expect: reg_req: layer M4 in the LEF, M5 in the DEF
/^\s*PIN reg_req\s*$/,/^\s*END reg_req\s*$/s/LAYER M5\s*;/LAYER M4 ;/
