# LEF case: quad_valid moved 2 um north along the east edge
# Expect: quad_valid: at (539.376 8.000 539.460 8.024) in the LEF
/^\s*PIN quad_valid\s*$/,/^\s*END quad_valid\s*$/s/RECT\s.*;/RECT 539.376 8.000 539.460 8.024 ;/
