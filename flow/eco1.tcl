# vrast ECO 1: scan outputs held low outside scan shift

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1_input.odb 5_4_eco1_input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Give a cell's place and master as one value
proc cell_state {inst} {
  list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]
}

# Give the center of a pin in database units
proc pin_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the Manhattan distance between two points in um
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# Give the Liberty function of a master's only output, or nothing
proc output_function {master} {
  set outputs {}
  set inputs 0
  foreach cell [get_lib_cells -quiet */$master] {
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        output { lappend outputs [string map {( "" ) "" " " "" & *} [get_property $pin function]] }
        input { incr inputs }
      }
    }
    break
  }
  if {[llength $outputs] != 1} {
    return {}
  }
  list $inputs [lindex $outputs 0]
}

# Tell whether a net is driven by a tie cell
proc on_tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [output_function [[[$other getInst] getMaster] getName]] inputs function
      return [expr {$inputs == 0 && ($function eq "0" || $function eq "1")}]
    }
  }
  return 0
}

# Move a pin to another net
# A dont_touch cell or net refuses a new connection, so the flags of the cell
# and of both nets are lifted for the move and set again after it.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst]]
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL"} {
      lappend objects $object
    }
  }
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

# Record every cell's place and master
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
puts "eco1: [dict size $cells_before] cells in the routed base"

# Find the free spare AND2 cells
# A spare is free while every input sits on a tie net and its output drives
# nothing.
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [output_function [[$inst getMaster] getName]] inputs function
  if {$inputs != 2 || ($function ne "A*B" && $function ne "B*A")} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie_net $iterm]} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    lappend free_spares $inst
  }
}
puts "eco1: [llength $free_spares] free spare AND2 cells"
if {[llength $free_spares] < $chain_count} {
  error "eco1: [llength $free_spares] free spare AND2 cells for $chain_count scan outputs"
}

# Find each scan output's buffer
# The scan stitching put a buffer at every port. Sign-off wants a buffer
# between each switching port and the logic, so the gate goes ahead of it.
set drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco1: no port scan_out\[$chain\] with a net"
  }
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco1: scan_out\[$chain\] has no driver"
  }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  lassign [output_function $master] inputs function
  set input [$buffer findITerm $function]
  if {$inputs != 1 || $input eq "NULL" || [$input getNet] eq "NULL"} {
    error "eco1: scan_out\[$chain\] is driven by [$buffer getName] ($master), not by a buffer"
  }
  lappend drivers [list $chain $port $input [pin_center $input]]
}

# Pair scan outputs with spares, keeping the longest pair short
# The longest distance is the smallest for which every scan output finds its
# own spare. Nearest-first pairing left one output 47.1 um from its gate on
# release 1.2's layout, where this bound was 29.5 um.
set pairs {}
foreach entry $drivers {
  lassign $entry chain port buffer_input place
  foreach spare $free_spares {
    lappend pairs [list [distance $place [pin_center [$spare findITerm Y]]] $chain $spare]
  }
}
set pairs [lsort -real -index 0 $pairs]

# Match every output within a bound, trying each output's nearest spares first
proc augment {chain bound visited_name owner_name partner_name} {
  upvar 1 $visited_name visited $owner_name owner $partner_name partner
  foreach option [dict get $::pair_options $chain] {
    lassign $option length spare
    if {$length > $bound} break
    if {[dict exists $visited $spare]} continue
    dict set visited $spare 1
    if {![dict exists $owner $spare]
        || [augment [dict get $owner $spare] $bound visited owner partner]} {
      dict set owner $spare $chain
      dict set partner $chain [list $spare $length]
      return 1
    }
  }
  return 0
}
proc match_within {bound chains} {
  set owner [dict create]
  set partner [dict create]
  foreach chain $chains {
    set visited [dict create]
    if {![augment $chain $bound visited owner partner]} {
      return {}
    }
  }
  return $partner
}

set ::pair_options [dict create]
foreach pair $pairs {
  lassign $pair length chain spare
  dict lappend ::pair_options $chain [list $length $spare]
}
set chains [lmap entry $drivers { lindex $entry 0 }]
set bounds [lsort -real -unique [lmap pair $pairs { lindex $pair 0 }]]
set low 0
set high [expr {[llength $bounds] - 1}]
set assigned [match_within [lindex $bounds $high] $chains]
if {[dict size $assigned] != [llength $chains]} {
  error "eco1: no spare for every scan output"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  set trial [match_within [lindex $bounds $middle] $chains]
  if {[dict size $trial] == [llength $chains]} {
    set high $middle
    set assigned $trial
  } else {
    set low [expr {$middle + 1}]
  }
}
puts [format "eco1: every scan output paired within %.1f um of its gate" [lindex $bounds $high]]

# Collect the nets of the scan_en tree
# The walk follows buffers only, so every net found carries scan_en at its
# own polarity.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
set queue [list $scan_enable]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [output_function [[$inst getMaster] getName]] inputs function
    if {$inputs != 1 || $function ne [[$iterm getMTerm] getName]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend enable_nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}
puts "eco1: scan_en tree of [llength $enable_nets] nets"

# Find the scan_en net with a pin nearest a point
# Any net of the tree serves timing. The functional mode holds scan_en low, so
# the gate's output is constant there, and in scan shift the path from the
# port to scan_out has 4 ns of the 10 ns period after both port budgets,
# against about 0.5 ns through the tree and the gate at SS. The nearest net adds the least wire and
# load, and the shift timing report gives the slack and the gates' slew.
proc nearest_enable_net {place} {
  set best {}
  foreach net $::enable_nets {
    foreach iterm [$net getITerms] {
      set length [distance $place [pin_center $iterm]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $net]
      }
    }
  }
  return $best
}

# Rewire each scan output through its spare
# The chain's end moves from the port buffer to A, B reads scan_en, and the
# gate's output drives the buffer on a new net, so the port is low whenever
# scan_en is. The port's own net and its wire stay as they are.
global_route -start_incremental
set touched [dict create]
set tie_nets [dict create]
foreach entry $drivers {
  lassign $entry chain port buffer_input place
  lassign [dict get $assigned $chain] spare length
  set chain_net [$buffer_input getNet]
  set gated_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
  if {$gated_net eq "NULL"} {
    error "eco1: net scan_out_${chain}_gated exists already"
  }
  set input_a [$spare findITerm A]
  set input_b [$spare findITerm B]
  set output [$spare findITerm Y]
  dict set tie_nets [[$input_a getNet] getName] [$input_a getNet]
  dict set tie_nets [[$input_b getNet] getName] [$input_b getNet]
  lassign [nearest_enable_net [pin_center $input_b]] enable_length enable_net

  move_pin $buffer_input $gated_net
  move_pin $input_a $chain_net
  move_pin $input_b $enable_net
  set open [$output getNet]
  move_pin $output $gated_net
  if {$open ne "NULL" && [llength [$open getITerms]] == 0 && [llength [$open getBTerms]] == 0} {
    odb::dbNet_destroy $open
  }

  foreach net [list $chain_net $gated_net $enable_net] {
    dict set touched [$net getName] $net
  }
  puts [format "eco1: scan_out\[%d\] through %s (%s), %.1f um from %s; A on %s, B on %s, %.1f um from its nearest pin" \
    $chain [$spare getName] [[$spare getMaster] getName] $length [[$buffer_input getInst] getName] \
    [$chain_net getName] [$enable_net getName] $enable_length]
}
foreach {name net} $tie_nets {
  dict set touched $name $net
}

# Destroy the wires of every touched net
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

# Route the touched nets again
# Antenna violations are cured by metal bridges alone, since a diode or a
# repeater would add a cell. The router stops with its error where it finds no
# access to a pin (DRT-1231), and the stage then writes no database.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -droute_end_iter 64 -bridge_antennas -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco1_antennas.log]
if {![design_is_routed]} {
  error "eco1: the layout has unrouted nets"
}
if {$antennas != 0} {
  error "eco1: $antennas antenna violations after routing"
}

# Count cells added, removed, moved and resized
set added 0
set removed 0
set moved 0
set resized 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $cells_before $name]} {
    incr added
    puts "eco1: added $name"
    continue
  }
  lassign [dict get $cells_before $name] location orient master status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "eco1: resized $name"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco1: moved $name"
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $seen $name]} {
    incr removed
    puts "eco1: removed $name"
  }
}
puts "eco1: $added cells added, $removed removed, $moved moved, $resized resized"
if {$added + $removed + $moved + $resized != 0} {
  error "eco1: the ECO changed cells, which a metal-only ECO must not"
}

write_db $::env(RESULTS_DIR)/5_route.odb
