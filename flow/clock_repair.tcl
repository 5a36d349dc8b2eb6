# vrast clock tree completion and repair

set block [ord::get_db_block]

# Find the leaf nets of a clock tree and their drivers' places
# Walks down from a net through buffers and inverters and keeps the nets that
# reach registers at the net's own polarity.
proc clock_leaf_nets {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend leaves [list $net [$box xMin] [$box yMin]]
        }
      }
    }
  }
  return $leaves
}

# Find the net that drives a clock buffer
proc clock_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Hang each SRAM clock gate on the register tree
# The gate drives the macro's clock pin directly and stands beside it. Into
# the pin's 25 fF and its wire it takes about as long as two tree levels, so it
# first joins the net two levels above the nearest register leaf. A gate one
# level above the leaf clocked the macros 37 to 46 ps after the registers'
# mean. The balancing step below then moves it along the leaf's chain of nets.
set micron [$block getDbUnitsPerMicron]
set hooks {}
foreach entry $::sram_clock_gates {
  lassign $entry inst_name gate_name net_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock repair: the clock net $net_name of $gate_name is gone"
  }
  set leaves [clock_leaf_nets $root]
  if {[llength $leaves] == 0} {
    error "clock repair: no register leaf under $net_name for $inst_name"
  }

  # Find the nearest register leaf
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best leaf_net distance
  set chain [list $leaf_net]
  while {[set upper [clock_input_net [lindex $chain end]]] ne ""} {
    lappend chain $upper
  }
  if {[llength $chain] < 2} {
    error "clock repair: the leaf [$leaf_net getName] has no driver"
  }
  set level [expr {min(2, [llength $chain] - 1)}]
  set hook_net [lindex $chain $level]
  dict set hooks $inst_name [list $gate_name $chain $level]

  # Place the gate beside the pin, on the side of the macro that the pin faces
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set gate_x [expr {[$macro_box xMin] - 4 * $micron}]
  } else {
    set gate_x [expr {[$macro_box xMax] + 3 * $micron}]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $hook_net
  [$pin getNet] setSigType CLOCK
  puts [format "clock repair: %s through %s on net %s, above leaf %s" \
    $inst_name $gate_name [$hook_net getName] [$leaf_net getName]]
}
global_connect

# Read the constraints again with the tree built
# Port delays then count from the mean arrival at the port registers. SDC_FILE
# is not set in this stage, so the flow passes the path as VRAST_SDC_FILE.
set ::clock_tree_built 1
source $::env(VRAST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers of each SRAM
# These are the registers that launch into the macro's inputs and capture
# from its outputs. Other macros have no CLK pin and are left out.
proc sram_registers {inst_name} {
  set cells {}
  set macro [get_cells $inst_name]
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[get_full_name $pin] eq "$inst_name/clk"} continue
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach pin [get_pins -of_objects $macro -filter "direction==output"] {
    foreach cell [get_fanout -from $pin -endpoints_only -only_cells] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $cells] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Find the mean late arrival at a list of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance each SRAM with its registers
# The nearest leaf can sit a level deeper than its neighbours, and a gate two
# levels above it then clocked a Z bank's macros 43 ps after the registers that
# launch into them and capture from them. Each round times the tree and moves
# a gate whose macro is more than the allowance late one level up the chain
# towards the root, or more than it early one level down. A move shifts the
# macro by about one level, 25 to 40 ps at SS. Every gate that moves adds load
# to a net higher in the tree, which delays the macros of the other gates on
# it, so the allowance is 20 ps rather than half a level. With 12 ps the save
# area's gates followed the store's up the west trunk, and M6 over the save
# area was left with 26 shorts after detailed routing.
set allowance 20.0
set sram_clock_pins {}
dict for {inst_name hook} $hooks {
  set pins [sram_registers $inst_name]
  if {[llength $pins] == 0} {
    error "clock repair: no register launches into or captures from $inst_name"
  }
  dict set sram_clock_pins $inst_name $pins
}
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  dict for {inst_name hook} $hooks {
    lassign $hook gate_name chain level
    set macro_arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set register_arrival [mean_arrival [dict get $sram_clock_pins $inst_name]]
    set offset [expr {$macro_arrival - $register_arrival}]
    set new_level $level
    if {$offset > $allowance && $level < [llength $chain] - 1} {
      incr new_level
    } elseif {$offset < -$allowance && $level > 0} {
      incr new_level -1
    }
    set net_name [[lindex $chain $level] getName]
    puts [format "clock repair: round %d, %s at %+.1f ps from its %d registers, on %s" \
      $round $inst_name $offset [llength [dict get $sram_clock_pins $inst_name]] $net_name]
    if {$new_level != $level} {
      [[$block findInst $gate_name] findITerm CLK] connect [lindex $chain $new_level]
      dict set hooks $inst_name [list $gate_name $chain $new_level]
      incr moved
    }
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Find the register clock pins below a clock net
# Walks down through buffers, inverters and clock gates.
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
        continue
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $pins
}

# Give the center of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take padding out of late branches
# The tree builder pads a branch that it finds early with buffers of fanout
# one beside each other. After routing, the west port registers, so padded,
# came out 30 to 36 ps after the registers' mean and were the latest of the
# block, once at 301.3 ps against the 300 ps insertion limit. Each round
# removes the padding buffer whose registers are latest on average, while
# they are more than the allowance after the mean of all registers. A padding
# buffer stands within 10 um of its driver and of its one load, so no buffer
# of a long wire is taken out.
set padding_allowance 15.0
set padding_reach [expr {10 * $micron}]
set all_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $name]} continue
  if {![string match SDFH* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
  lappend all_clock_pins $pin
}
for {set round 1} {$round <= 8} {incr round} {
  set mean [mean_arrival $all_clock_pins]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    set loads [lmap iterm [$output_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set load_inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|ICG)} [[$load_inst getMaster] getName]]} continue
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [inst_center $inst] x y
    lassign [inst_center $driver] driver_x driver_y
    lassign [inst_center $load_inst] load_x load_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $padding_reach
        || abs($x - $load_x) + abs($y - $load_y) > $padding_reach} continue
    set pins [registers_below $output_net]
    if {[llength $pins] == 0} continue
    set excess [expr {[mean_arrival $pins] - $mean}]
    if {$excess > $padding_allowance && ($best eq "" || $excess > [lindex $best 1])} {
      set best [list $inst $excess [llength $pins]]
    }
  }
  if {$best eq ""} break
  lassign $best inst excess count
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set load [lindex [lmap iterm [$output_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  puts [format "clock repair: round %d, %s removed, its %d registers at %+.1f ps from the mean %.1f ps" \
    $round [$inst getName] $count $excess $mean]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $load connect $input_net
  estimate_parasitics -placement
}

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold

# Hold every port's own net as it stands
# Each port meets a buffer, which placement's repair left there. The repair
# below otherwise moved a gate of the east port's load enables onto the net of
# quad_ready, past its buffer, and sign-off fails a port that meets logic. The
# nets stay held through the later repair steps.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      error "clock repair: port [$bterm getName] meets [[$iterm getInst] getName] with no buffer"
    }
  }
  $net setDoNotTouch 1
  incr held_ports
}
puts "clock repair: $held_ports port nets held"

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing after repair
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
