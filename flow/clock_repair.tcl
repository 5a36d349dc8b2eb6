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

# Give each SRAM clock pin a buffer of its own
# An SRAM clock pin loads a leaf as much as fifty registers, which broke the
# clock slew limit on the leaves that also drove registers. The new buffer is a
# sibling of the nearest register leaf's buffer, driven by the same net, so the
# SRAM is clocked with that leaf's registers. It starts beside the pin and is
# legalized with the repair below.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock repair: the clock net $net_name of $inst_name is gone"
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

  # Find the net that drives the leaf's buffer
  set leaf_driver {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "clock repair: the leaf [$leaf_net getName] has no driver"
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  if {$parent_net eq "NULL"} {
    error "clock repair: the leaf buffer [$leaf_driver getName] has no input net"
  }

  # Place a buffer beside the pin, on the side of the macro that the pin faces
  set buffer [odb::dbInst_create $block $sram_buffer_master "clock_sram_buffer_$sram_index"]
  set macro_box [$inst getBBox]
  set micron [$block getDbUnitsPerMicron]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - 4 * $micron}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 3 * $micron}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts [format "clock repair: %s on its own buffer, beside leaf %s of net %s" \
    $inst_name [$leaf_net getName] [$parent_net getName]]
  incr sram_index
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
