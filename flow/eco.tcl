# vrast ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_input.odb 5_4_eco_input.sdc
set block [ord::get_db_block]

# Keep the flow's list of cells not to use
# The flow's own stages set it, but a script of its own must set it again.
# Without it, hold repair here took the weak HB1xp67 delay cell, and one of
# them drove the 52 um wire from a west pin across the save area at 370 ps of
# slew, over the 320 ps limit.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Extract the routed layout
# The flow's one extraction serves both corners, as in the final report.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Report slack at both corners
proc report_corners {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -corner slow -group_path_count 3 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay min -corner slow -group_path_count 3 -format end
}

define_process_corner -ext_model_index 0 X
extract_routed 5_4_eco_before

# Read the constraints again on the routed tree
# Port budgets count from the mean arrival at the port registers, which routing
# and hold repair have moved since the tree was built.
set ::clock_tree_built 1
source $::env(VRAST_SDC_FILE)
set_propagated_clock [all_clocks]
report_corners before

# Keep every cell's place and master
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold at both corners
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a new or moved cell
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $moved moved or resized, [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the layout has unrouted nets"
}

# Report the result on a new extraction
extract_routed 5_4_eco_after
report_corners after

write_db $::env(RESULTS_DIR)/5_route.odb
