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
# joins the net two levels above the nearest register leaf, and the macro is
# clocked with that leaf's registers. A gate one level above the leaf clocked
# the macros 37 to 46 ps after the registers' mean.
set micron [$block getDbUnitsPerMicron]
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
  set parent_net [clock_input_net $leaf_net]
  if {$parent_net eq ""} {
    error "clock repair: the leaf [$leaf_net getName] has no driver"
  }
  set hook_net [clock_input_net $parent_net]
  if {$hook_net eq ""} {
    set hook_net $parent_net
  }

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

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold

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
