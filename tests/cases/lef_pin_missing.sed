# LEF case: quad_ready left out
# Expect: quad_ready is missing from the LEF
/^\s*PIN quad_ready\s*$/,/^\s*END quad_ready\s*$/d
