# Shift constraints case: scan_en given the whole shift period as its budget,
# which leaves no time for its tree, and a hold budget as far before the clock
# Corners: slow fast
# Expect: slow|scan_en to scan flop SE: setup slack -
# Expect: slow|scan_en to clock gate SE: setup slack -
# Expect: fast|scan_en to scan flop SE: hold slack -
# Expect: fast|scan_en to clock gate SE: hold slack -
/^set_output_delay .* -min 0 \$outputs$/a\
set_input_delay {*}$outside -max $period [get_ports scan_en]\
set_input_delay {*}$outside -min -$period [get_ports scan_en]
