# LEF case: SIZE 0.540 um wider than the frozen die
# Expect: SIZE 540.000 x 89.910 um is not the frozen die
s/^\(\s*SIZE\s\+\)[0-9.]\+\s\+BY\s\+[0-9.]\+/\1540.000 BY 89.910/
