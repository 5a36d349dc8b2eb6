# vrast scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set row_height [expr {round(0.27 * $dbu)}]
set band_height [expr {8 * $row_height}]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set tree_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]

# Find the center of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the center of a port's first pin in database units
proc port_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a new buffer between two nets
proc add_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove buffers and tie cells that are left driving nothing
# Walks back from a net that has lost its last reader.
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    set readers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr readers
      }
    }
    if {$readers > 0 || [llength [$net getBTerms]] > 0} return
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} return
    set input NULL
    set input_term [$inst findITerm A]
    if {$input_term ne "NULL"} {
      set input [$input_term getNet]
    }
    puts "scan: removing [$inst getName] ($master), which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops for $chain_count chains"
}
puts "scan: stitching $flop_count flops into $chain_count chains"

# Cut the strip into slices of equal flop count, west to east
# The first flop_count % chain_count slices take one flop more.
set flops [lsort -integer -index 1 $flops]
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base_length + ($k < $longer ? 1 : 0)}]
  set slice [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Order the slice in bands of eight rows from north to south
  # Bands alternate between west-to-east and east-to-west.
  set banded {}
  foreach flop $slice {
    lassign $flop inst x y
    set band [expr {-($y / $band_height)}]
    set key [expr {($band % 2 == 0) ? $x : -$x}]
    lappend banded [list $band $key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend order [lindex $entry 2]
  }
  lappend chains $order
}

# Find the net that a scan input drives, with a buffer at the port
proc scan_input_net {block master bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$bterm getName]_port"]
    $bterm connect $net
  }
  set readers [$net getITerms]
  if {[llength $readers] == 1} {
    set inst [[lindex $readers 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $readers] > 0} {
    error "scan: [$bterm getName] already drives [llength $readers] pins"
  }
  set inside [odb::dbNet_create $block "[$bterm getName]_buffered"]
  lassign [port_center $bterm] x y
  set name [string map {[ _ ] {}} [$bterm getName]]
  add_buffer $block $master "${name}_buffer" $net $inside $x $y
  return $inside
}

# Hang a scan output on the last flop of its chain
# The tie from the RTL and the buffers behind it are removed. The buffer at
# the port stays, or one is added.
proc scan_output_from {block master bterm net} {
  set port_net [$bterm getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input_term [[$driver getInst] findITerm A]
    set old [$input_term getNet]
    $input_term disconnect
    $input_term connect $net
    remove_dead_drivers $old
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input_term [$inst findITerm A]
    set old NULL
    if {$input_term ne "NULL"} {
      set old [$input_term getNet]
    }
    puts "scan: removing [$inst getName] ([[$inst getMaster] getName]) at [$bterm getName]"
    odb::dbInst_destroy $inst
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
  }
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "[$bterm getName]_port"]
    $bterm connect $port_net
  }
  lassign [port_center $bterm] x y
  set name [string map {[ _ ] {}} [$bterm getName]]
  add_buffer $block $master "${name}_buffer" $net $port_net $x $y
}

# Stitch each chain
# SDFH has only QN, so each flop passes on the complement of what it holds.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# vrast scan chains: chain, position from scan_in, flop"
puts $chain_file "# A flop at an odd position holds the complement of the bit that entered at"
puts $chain_file "# scan_in, and scan_out gives the complement of scan_in on a chain of odd length."
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$k\] or scan_out\[$k\]"
  }
  set net [scan_input_net $block $port_buffer_master $scan_in]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    puts $chain_file "$k $position [$flop getName]"
    incr position
  }
  scan_output_from $block $port_buffer_master $scan_out $net
  set length [llength $order]
  set inverted [expr {$length % 2 == 1 ? "inverted" : "not inverted"}]
  puts "scan: chain $k has $length flops, scan_out is $inverted"
}
close $chain_file

# Gather every reader of scan_en
# These are the SE pins of the flops and the test pins of the clock gates.
# Buffers that placement put on the net are removed, so that the tree below
# is built from the readers' places alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set readers {}
set nets [list [list $scan_enable 0]]
set removed 0
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
      }
      continue
    }
    if {$inverted} {
      error "scan: [$inst getName] reads scan_en inverted"
    }
    lassign [inst_center $inst] x y
    lappend readers [list $iterm $x $y]
    if {$net ne $scan_enable} {
      $iterm disconnect
    }
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
puts "scan: removed $removed buffers and inverters from scan_en"
puts "scan: scan_en reaches [llength $readers] pins"

# Build the scan_en tree in two levels
# Columns of 200 readers are cut into leaves of 25, and each group of 16
# leaves along the strip gets a driver. The root sits at the port.
set leaf_size 25
set column_size 200
set group_size 16
set root_net [odb::dbNet_create $block scan_en_root]
set readers [lsort -integer -index 1 $readers]
set leaves {}
for {set column 0} {$column < [llength $readers]} {incr column $column_size} {
  set column_readers [lsort -integer -index 2 [lrange $readers $column [expr {$column + $column_size - 1}]]]
  for {set first 0} {$first < [llength $column_readers]} {incr first $leaf_size} {
    set group [lrange $column_readers $first [expr {$first + $leaf_size - 1}]]
    set leaf_index [llength $leaves]
    set leaf_net [odb::dbNet_create $block scan_en_leaf_$leaf_index]
    set sum_x 0
    set sum_y 0
    foreach reader $group {
      lassign $reader iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    lappend leaves [list $leaf_net $x $y]
  }
}
set groups 0
for {set first 0} {$first < [llength $leaves]} {incr first $group_size} {
  set group [lrange $leaves $first [expr {$first + $group_size - 1}]]
  set group_net [odb::dbNet_create $block scan_en_group_$groups]
  set sum_x 0
  set sum_y 0
  set leaf_index $first
  foreach leaf $group {
    lassign $leaf leaf_net x y
    add_buffer $block $leaf_buffer_master scan_en_leaf_buffer_$leaf_index $group_net $leaf_net $x $y
    incr sum_x $x
    incr sum_y $y
    incr leaf_index
  }
  add_buffer $block $tree_buffer_master scan_en_group_buffer_$groups $root_net $group_net \
    [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  incr groups
}
lassign [port_center [$block findBTerm scan_en]] x y
add_buffer $block $tree_buffer_master scan_en_root_buffer $scan_enable $root_net $x [expr {$y - 2 * $row_height}]
puts "scan: scan_en tree of 1 root, $groups group and [llength $leaves] leaf buffers"

# Keep the scan_en tree's buffers at their size
# Power recovery shrank idle leaves down to BUFx2, and sign-off then read up
# to 25 ps over the 320 ps slew limit on leaves whose readers had moved apart.
foreach inst [$block getInsts] {
  if {[string match scan_en_*_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Check every scan flop
foreach entry $flops {
  set flop [lindex $entry 0]
  foreach pin {SI SE} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} {
      error "scan: [$flop getName]/$pin is not stitched"
    }
  }
}
puts "scan: every flop is on a chain; chains written to scan_chains.txt"
