# vrast synthesis with gatesyn

lassign $argv out_dir sdc_file lib_files lef_files
set rtl_files [lrange $argv 4 end]
puts "synth: [llength $rtl_files] RTL files into $out_dir"

# Read the slow libraries, macros last
# The first library sets the time unit (ps); the SRAM views are in ns.
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_lef $lef_files

# Use the thread count that make passes
set_thread_count $::env(SYNTH_THREADS)

# Keep registers as written
# Registers keep their names and polarity, so the equivalence check and the
# register-level checks of sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bar cells
# DFFHQx4 has no scan twin, flops stay LVT, and the thin and sub-unit cells
# crowd the router.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

# Read the design
read_rtl -top vrast $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every clock gate of the RTL
# gatesyn removes a gate whose enable it finds always on unless the gate is held.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Synthesize
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/vrast.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
puts "synth: wrote $out_dir/vrast.v"
