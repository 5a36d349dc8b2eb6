# Scan shift timing of a vrast layout

# Choose the check of this corner
# The slow corner gives setup and the fast corner hold, one corner a session.
set corner $::env(SHIFT_CORNER)
if {$corner eq "slow"} {
  set check max
  set check_name setup
} elseif {$corner eq "fast"} {
  set check min
  set check_name hold
} else {
  error "shift: corner '$corner' is neither slow nor fast"
}

# Read the kit at that corner and the layout
foreach lef $::env(SHIFT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_def $::env(SHIFT_DEF)
puts "shift: layout $::env(SHIFT_DEF), $corner corner, $check_name"

# Read the extracted parasitics
read_spef $::env(SHIFT_SPEF)
puts "shift: parasitics from $::env(SHIFT_SPEF)"

# Read the shift-mode constraints against the built tree
# The parasitics come first, since the port budgets count from the clock
# arrival that the constraints measure as they are read.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Hold the scan flops in shift
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, which
# leaves every register behind a clock gate untimed. The case of scan_en is
# therefore put on the flops' SE pins alone, and the gates pass the clock as
# open gates do. The port budgets were measured as the constraints were read,
# from the registers that the clock reached then.
set flop_enables {}
foreach pin [get_pins -quiet */SE] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_enables $pin
  }
}
if {[llength $flop_enables] == 0} {
  puts "shift: FAIL no scan flop found"
  exit 1
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $flop_enables
puts "shift: scan_en held at 1 on [llength $flop_enables] scan flops"

# Collect the ends of the scan paths
set scan_inputs [get_ports -quiet {scan_in[*]}]
set scan_outputs [get_ports -quiet {scan_out[*]}]
set scan_data [get_pins -quiet */SI]
set registers [all_registers -cells]
set failures {}
puts "shift: [llength $scan_inputs] scan inputs, [llength $scan_outputs] scan outputs, [llength $scan_data] scan data pins"

# Time one kind of scan path
# Each endpoint gets its worst path. The count is returned so that missing
# links show.
proc time_paths {what args} {
  set paths [find_timing_paths {*}$args -path_delay $::check -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend ::failures "no $what path"
    puts [format "shift:   %-34s no path" $what]
    return 0
  }
  set worst {}
  set worst_end {}
  foreach path_end $paths {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
  }
  if {![string is double -strict $worst]} {
    lappend ::failures "$what: slack '$worst' is not a number"
    return [llength $paths]
  }
  puts [format "shift:   %-34s %6d paths, worst %s slack %8.1f ps at %s" $what [llength $paths] \
    $::check_name $worst [get_full_name [$worst_end pin]]]
  if {$worst < 0} {
    lappend ::failures [format "%s: %s slack %.1f ps" $what $::check_name $worst]
  }
  return [llength $paths]
}

# Time the scan paths at the shift period
set shift_period [get_property [get_clocks core_clk] period]
puts [format "shift: clock at the shift period, %.1f ps" $shift_period]
set first [time_paths "scan_in to first flop" -from $scan_inputs -to $scan_data]
set links [time_paths "flop to flop through SI" -from $registers -to $scan_data]
set last [time_paths "last flop to scan_out" -from $registers -to $scan_outputs]

# Check that every chain is timed from end to end
if {$first != [llength $scan_inputs] || $last != [llength $scan_outputs]} {
  lappend failures "$first of [llength $scan_inputs] scan inputs and $last of [llength $scan_outputs] scan outputs timed"
}
if {$first + $links != [llength $scan_data]} {
  lappend failures "[expr {[llength $scan_data] - $first - $links}] scan data pins have no timed path"
}

# Give the worst slack of the whole mode
set overall [expr {[sta::worst_slack -$check]}]
if {![string is double -strict $overall]} {
  lappend failures "worst slack '$overall' is not a number"
} else {
  puts [format "shift:   %-34s worst %s slack %8.1f ps" "every path of the mode" $check_name $overall]
  if {$overall < 0} {
    lappend failures [format "mode: %s slack %.1f ps" $check_name $overall]
  }
}

# Time the paths between flops again at the functional period
# The ports keep their shift budgets of 3.0 ns, which do not fit this period,
# so only the paths between flops are held to it.
set period $::env(SHIFT_PERIOD_PS)
create_clock -name core_clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
set_propagated_clock [all_clocks]
puts [format "shift: clock at %.1f ps" [get_property [get_clocks core_clk] period]]
set links_again [time_paths "flop to flop through SI" -from $registers -to $scan_data]
if {$links_again != $links} {
  lappend failures "$links_again paths between flops at $period ps against $links at the shift period"
}

# Give the verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "shift: FAIL $failure"
  }
  exit 1
}
puts "shift: PASS $corner corner, $check_name"
