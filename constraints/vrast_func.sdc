# vrast functional mode
# Times in ps, capacitances in fF.

# Core clock
set period 943
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan shift off
# scan_en selects the scan input of every flop and the test pin of every clock gate,
# so the functional mode holds it at 0.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# Their Liberty has only a typical corner, so every path through them gets 10%.
foreach master {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc input_budget {outside budget ports} {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc output_budget {outside budget ports} {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# West edge
input_budget $outside 380 [get_ports {prim_valid prim_data[*]}]
output_budget $outside 380 [get_ports {prim_credit[*]}]
input_budget $outside 420 [get_ports {attr_in[*]}]

# East edge
output_budget $outside 380 [get_ports {quad_valid quad_data[*]}]
input_budget $outside 380 [get_ports quad_ready]
input_budget $outside 470 [get_ports {ack_valid ack_seq[*]}]
output_budget $outside 420 [get_ports {attr_out[*]}]

# North edge
input_budget $outside 510 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n}]
output_budget $outside 510 [get_ports {reg_ack reg_rdata[*]}]
input_budget $outside 470 [get_ports preempt_req]
output_budget $outside 470 [get_ports preempt_ack]

# Scan ports
input_budget $outside [expr {0.5 * $period}] [get_ports {scan_en scan_in[*]}]
output_budget $outside [expr {0.5 * $period}] [get_ports {scan_out[*]}]
