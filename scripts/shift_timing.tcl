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

# Time scan_en to every scan enable at the shift period
# Its rise and fall between shift and capture reach the SE pins of the scan
# flops and the test pins of the clock gates, so this part of the session
# holds neither scan_en nor those pins by case. The shift constraints give
# scan_en its budget, counted like every port's from the mean clock arrival.
unset_case_analysis $flop_enables

# Collect the test pins of the clock gates
# The kit's integrated clock gates are its ICG cells, whose test pin is SE.
# Every other SE pin must be a scan flop's.
set gate_enables {}
set other_enables {}
foreach pin [get_pins -quiet */SE] {
  set ref_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref_name]} {
    lappend gate_enables $pin
  } elseif {![string match SDF* $ref_name]} {
    lappend other_enables [get_full_name $pin]
  }
}
if {[llength $gate_enables] == 0} {
  lappend failures "no clock gate found"
}
if {[llength $other_enables] > 0} {
  lappend failures "[llength $other_enables] SE pins of neither a scan flop nor a clock gate, first [lindex $other_enables 0]"
}
puts "shift: scan_en released on [llength $flop_enables] scan flops and [llength $gate_enables] clock gates"

# Check that nothing holds scan_en or an enable constant
set released [list [sta::get_port_pin [get_ports scan_en]] {*}$flop_enables {*}$gate_enables]
set held {}
foreach pin $released {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    lappend held [get_full_name $pin]
  }
}
if {[llength $held] > 0} {
  lappend failures "[llength $held] of [llength $released] pins from scan_en to its enables held constant, first [lindex $held 0]"
}

# Time scan_en to one kind of enable pin
# Each pin gets its worst path, and the pins without one are counted. The
# worst path's report gives the input delay that the constraints set, from
# the clock at the register nearest the mean arrival. OpenSTA gives a path
# without a constraint a slack of 1e30 s, which counts as no number.
proc time_enable {what pins} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $::check \
    -group_path_count 100000 -endpoint_path_count 1]
  set timed {}
  set worst {}
  foreach path_end $paths {
    set pin [$path_end pin]
    dict set timed [get_full_name $pin] 1
    set raw [$path_end slack]
    if {[catch {expr {$raw * 1e12}} slack] || abs($slack) > 1e9} {
      lappend ::failures "$what: slack '$raw' at [get_full_name $pin] is not a number"
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  set untimed {}
  foreach pin $pins {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend untimed [get_full_name $pin]
    }
  }
  if {[llength $untimed] > 0} {
    lappend ::failures "$what: [llength $untimed] of [llength $pins] pins have no timed path from scan_en, first [lindex $untimed 0]"
  }
  if {$worst eq ""} {
    puts [format "shift:   %-34s no path" $what]
    return
  }
  lassign $worst slack pin
  puts [format "shift:   %-34s %6d of %d pins, worst %s slack %8.1f ps at %s" $what [dict size $timed] \
    [llength $pins] $::check_name $slack [get_full_name $pin]]
  with_output_to_variable report [list report_checks -from [get_ports scan_en] -to $pin -path_delay $::check \
    -format full_clock_expanded -digits 1]
  set line {\s([-0-9.]+) \^ (\S+) \([^)]*\)\n\s*([-0-9.]+)\s+[-0-9.]+ [v^] input external delay}
  if {[regexp $line $report -> arrival reference delay]} {
    puts [format "shift:   %-34s input delay %.1f ps after the clock at %s, %.1f ps" "" $delay $reference $arrival]
  } else {
    puts $report
    lappend ::failures "$what: no input delay of scan_en in the report of its worst path"
  }
  if {$slack < 0} {
    lappend ::failures [format "%s: %s slack %.1f ps at %s" $what $::check_name $slack [get_full_name $pin]]
  }
}

# Time scan_en to the scan flops and the clock gates
# The minimum budget of 0 ps assumes, as at every port, that scan_en changes
# no earlier than the clock edge at the mean arrival of the block's
# registers. The top's clock-to-output and wire must cover any lead of its
# launching register on that mean. Hold at a flop's SE then keeps the edge
# that launched the change from capturing it. At a clock gate's test pin,
# hold is the gating check against the rising edge at the gate's CLK, after
# which the gate's latch holds the enable through the high phase. A change
# inside the hold time would cut short the clock pulse of every register
# behind the gate.
puts [format "shift: scan_en at the shift period, %.1f ps" [get_property [get_clocks core_clk] period]]
time_enable "scan_en to scan flop SE" $flop_enables
time_enable "scan_en to clock gate SE" $gate_enables

# Hold the scan flops in shift again for the functional period
set_case_analysis 1 $flop_enables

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
