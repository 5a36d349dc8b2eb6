# Clock tree report of a vrast layout

# Read the kit at the slow corner and the layout
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
puts "clock: layout $::env(CLOCK_DEF)"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Read, extract or estimate the parasitics
# A routed layout takes the SPEF that is given, else it is extracted here with
# the kit's rules, as sign-off extracts it. Placed clock wires are estimated on
# M5, where the tree's trunks run.
source $::env(CLOCK_RC)
set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock: parasitics from $::env(CLOCK_SPEF)"
} elseif {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)

  # Pass the extraction to the timer
  # The timer sees extracted wires only through a SPEF. Without one it timed
  # the tree with no wires, about 95 ps early at SS.
  close [file tempfile spef clock_report.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "clock: routed layout, parasitics extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: placed layout, parasitics estimated"
}

# Set the limits of the specification
set clock [get_clocks core_clk]
set period [get_property $clock period]
set insertion_limit 300.0
set port_limit [expr {0.05 * $period}]
if {[info exists ::env(CLOCK_LIMIT_PS)] && $::env(CLOCK_LIMIT_PS) ne ""} {
  set port_limit $::env(CLOCK_LIMIT_PS)
}

# Map the timer's instance names to the layout's
# The layout keeps the escapes of bus indices, the timer drops them.
set layout_insts {}
foreach inst [$block getInsts] {
  dict set layout_insts [string map {\\ {}} [$inst getName]] $inst
}

# Collect the arrival at every register and SRAM clock pin
# The arrival is midway between the early and the late one, as sign-off
# measures it. Clock gates are stages of the tree, not its sinks, and the
# spare flops have tied clocks.
set arrivals {}
set macro_arrivals {}
set sinks {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master]} continue
  if {[string match spare_* [get_full_name $cell]]} {
    incr spares
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  set arrival [expr {($late + $early) / 2.0}]
  if {![dict exists $layout_insts [get_full_name $cell]]} {
    error "clock: no instance [get_full_name $cell] in the layout"
  }
  lappend sinks [list [get_full_name $pin] $early $arrival $late]
  if {[[[dict get $layout_insts [get_full_name $cell]] getMaster] isBlock]} {
    dict set macro_arrivals [get_full_name $cell] $arrival
  } else {
    dict set arrivals [get_full_name $cell] [list $arrival $late]
  }
}
if {[dict size $arrivals] == 0} {
  error "clock: no register reached by core_clk"
}

# Sum up the registers' arrivals
set total 0.0
set earliest {}
set latest {}
dict for {name times} $arrivals {
  lassign $times arrival
  set total [expr {$total + $arrival}]
  if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  if {$latest eq "" || $arrival > $latest} { set latest $arrival }
}
set mean [expr {$total / [dict size $arrivals]}]
puts [format "clock: %d registers, arrival mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps; %d spare flops left out" \
  [dict size $arrivals] $mean $earliest $latest [expr {$latest - $earliest}] $spares]

# Find the insertion delay and latency span over every sink
# The insertion delay is the latest midway arrival. The span runs from the
# earliest early arrival to the latest late one, with the derates of the
# constraints, which is what the integration notes hand off.
set by_arrival [lsort -real -index 2 $sinks]
set insertion [lindex $by_arrival end 2]
set insertion_pin [lindex $by_arrival end 0]
set first [lindex [lsort -real -index 1 $sinks] 0]
set last [lindex [lsort -real -index 3 $sinks] end]
puts [format "clock: insertion delay %.1f ps at the slow corner, at %s, limit %.1f ps" \
  $insertion $insertion_pin $insertion_limit]
puts [format "clock: latency span %.1f ps early at %s to %.1f ps late at %s, over %d registers and %d SRAM clock pins" \
  [lindex $first 1] [lindex $first 0] [lindex $last 3] [lindex $last 0] [dict size $arrivals] [dict size $macro_arrivals]]
dict for {name arrival} $macro_arrivals {
  puts [format "clock: SRAM %s at %+.1f ps from the mean" $name [expr {$arrival - $mean}]]
}

# Find the port registers
# These are the registers that a port reaches or that reach a port, found by
# walking the netlist through logic. scan_en reaches every flop, so it is left out.
proc is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc walk_from_port {block bterm forward} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {$forward && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      } elseif {!$forward && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} continue
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  foreach register [walk_from_port $block $bterm $forward] {
    if {[dict exists $arrivals $register]} {
      dict lappend port_registers $register $name
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "clock: no port register found"
}

# Hold every port register to the mean
set over 0
set worst 0.0
set worst_name ""
dict for {name ports} $port_registers {
  set offset [expr {[lindex [dict get $arrivals $name] 0] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
  if {abs($offset) > $port_limit} {
    incr over
    puts [format "clock: FAIL port register %s (%s) at %+.1f ps from the mean" $name [lindex $ports 0] $offset]
  }
}
puts [format "clock: %d port registers, worst %s at %+.1f ps from the mean, limit %.1f ps" \
  [dict size $port_registers] $worst_name $worst $port_limit]

# Give the verdict
set failed 0
if {$insertion > $insertion_limit} {
  puts "clock: FAIL insertion delay over the limit"
  set failed 1
}
if {$over > 0} {
  puts "clock: FAIL $over port registers over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock: PASS"
