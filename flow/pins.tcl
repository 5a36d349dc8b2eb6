# vrast pin placement

# Share the outline with the procs below
# The flow sources hooks inside a procedure, so these are made global first.
global block tech dbu die_y1
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# List the ports of some buses in order, low bits first
proc ports_of {buses} {
  global block
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {[llength $bits] == 0} {
      error "pins: no port $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name coordinate} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($coordinate * $dbu - $first) / double($step))}]
  expr {($first + $index * $step) / double($dbu)}
}

# Spread ports along a short edge
# Neighbouring pins alternate between M4 and M6.
proc place_short_edge {names x y0 y1} {
  set count [llength $names]
  set pitch [expr {($y1 - $y0) / $count}]
  set layers {M4 M6}
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % 2}]]
    set y [on_track $layer [expr {$y0 + ($i + 0.5) * $pitch}]]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts [format "pins: %d on %.3f um from %.3f to %.3f um, pitch %.3f um" $count $x $y0 $y1 $pitch]
}

# Spread ports along the north edge on M5, from x onwards
proc place_north {names x step} {
  global die_y1
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] $die_y1] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# West edge
set west [ports_of {prim_credit prim_valid prim_data attr_in}]
place_short_edge $west $die_x0 [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]

# East edge
set east [ports_of {ack_valid ack_seq quad_ready quad_valid quad_data attr_out}]
place_short_edge $east $die_x1 [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]

# North edge, clock at the middle
# The register port and the sequencer sit below these pins in the middle of the strip.
set north_step 0.48
set middle [expr {($die_x0 + $die_x1) / 2}]
set north_west [ports_of {scan_en scan_in rst_n preempt_req preempt_ack reg_req reg_write reg_addr}]
set north_east [ports_of {reg_wdata reg_ack reg_rdata scan_out}]
place_north $north_west [expr {$middle - $north_step * [llength $north_west]}] $north_step
place_north clk $middle $north_step
place_north $north_east [expr {$middle + $north_step}] $north_step
puts "pins: [expr {[llength $north_west] + 1 + [llength $north_east]}] on the north edge around $middle um"

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
