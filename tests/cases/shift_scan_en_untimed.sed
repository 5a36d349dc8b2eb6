# Shift constraints case: one scan flop's SE and one clock gate's test pin cut
# from scan_en by false paths, and another clock gate's test pin held low
# Corners: slow
# Expect: slow|scan_en to scan flop SE: 1 of
# Expect: slow|scan_en to clock gate SE: 2 of
# Expect: slow|pins from scan_en to its enables held constant, first u_walker.u_cursor_gate.u_cell/SE
$a\
set_false_path -from [get_ports scan_en] -to [get_pins {reset_ctx$_DFF_P_/SE}]\
set_false_path -from [get_ports scan_en] -to [get_pins u_ctx.u_reload_gate.u_cell/SE]\
set_case_analysis 0 [get_pins u_walker.u_cursor_gate.u_cell/SE]
