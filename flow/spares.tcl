# vrast spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Cluster content: kind, master and count
# Gates are RVT for low leakage. The flops are LVT like every other flop.
set cluster_content {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   2
  or2   OR2x2_ASAP7_75t_R    1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R   1
  dff   DFFHQNx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set cluster_width [expr {double([$tie_master getWidth]) / $dbu}]
foreach {kind name count} $cluster_content {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set cluster_width [expr {$cluster_width + $count * double([$master getWidth]) / $dbu}]
}

# Bands across the core
# Three bands at a sixth, a half and five sixths of the core's height leave
# no point more than 15 um from a band.
set bands [list [expr {$core_y0 + 0.17 * ($core_y1 - $core_y0)}] \
  [expr {$core_y0 + 0.50 * ($core_y1 - $core_y0)}] [expr {$core_y0 + 0.83 * ($core_y1 - $core_y0)}]]

# Add clusters beside each edge's port registers
# The port registers are held in the station regions of both ends. These
# and the north edge's clusters come first, so the grid's give way to them.
set candidates {}
foreach name {west_ports east_ports} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "spares: no region $name"
  }
  foreach box [$region getBoundaries] {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach y $bands {
      lappend candidates [list $x $y $name]
    }
  }
}

# Add clusters along the north edge's pins
# The scan outputs and the register interface leave there, so test and
# control fixes find their spares next to the pins.
set north_x {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] >= round($die_y1 * $dbu)} {
    lappend north_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $north_x] == 0} {
  error "spares: no pin on the north edge"
}
set north_x [lsort -real $north_x]
set north_y [expr {$core_y1 - 3.0}]
set north_step 12.0
for {set x [lindex $north_x 0]} {$x <= [lindex $north_x end] + $north_step / 2} {set x [expr {$x + $north_step}]} {
  lappend candidates [list $x $north_y north_pins]
}

# Cluster grid
# A column every 25 um on each band puts every point of the core within
# 20 um of a grid point. Points over a macro move to the
# nearest free rows, so the clusters stay within about 40 um of every cell.
set pitch_x 25.0
set columns [expr {int(($core_x1 - $core_x0) / $pitch_x)}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  foreach y $bands {
    lappend candidates [list [expr {$core_x0 + ($column + 0.5) * $step_x}] $y grid]
  }
}

# Collect the free places: rows, less the soft blockages of the macro channels
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_step [expr {round(0.27 * $dbu)}]
set rows_at {}
foreach row $rows {
  dict lappend rows_at [lindex $row 1] $row
}
set site_step [expr {round(0.054 * $dbu)}]
set width_dbu [expr {int(ceil($cluster_width / 2.0 * $dbu / $site_step)) * $site_step}]

# Collect the tap cells and end caps of each row
# They are fixed before placement, and a fixed cluster must not overlap them.
set fixed_at {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free place for a cluster of two rows next to a point
# A place must lie on two adjacent rows, on their sites, clear of their tap
# cells and end caps, and keep 2 um clear of the ends of every soft blockage,
# so no cluster stands in the mouth of a macro channel. Beside the nearest
# start, the starts just clear of each tap on either side are tried.
proc free_place {x y rows rows_at fixed_at blockages width_dbu row_step site_step dbu} {
  set margin [expr {2 * $dbu}]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best {}
  set best_distance 1e30
  foreach lower $rows {
    lassign $lower lx0 ly0 lx1 ly1
    if {![dict exists $rows_at [expr {$ly0 + $row_step}]]} continue
    set cy $ly0
    if {abs($cy + $row_step - $py) >= $best_distance} continue
    set taps {}
    foreach row_y [list $ly0 [expr {$ly0 + $row_step}]] {
      if {[dict exists $fixed_at $row_y]} {
        lappend taps {*}[dict get $fixed_at $row_y]
      }
    }
    foreach upper [dict get $rows_at [expr {$ly0 + $row_step}]] {
      lassign $upper ux0 uy0 ux1 uy1
      set x0 [expr {max($lx0, $ux0)}]
      set x1 [expr {min($lx1, $ux1) - $width_dbu}]
      if {$x1 < $x0} continue
      set starts [list [expr {$px - $width_dbu / 2}]]
      foreach tap $taps {
        lassign $tap tx0 tx1
        lappend starts $tx1 [expr {$tx0 - $width_dbu}]
      }
      foreach start $starts {
        set cx [expr {min(max($start, $x0), $x1)}]
        set cx [expr {$x0 + round(double($cx - $x0) / $site_step) * $site_step}]
        if {$cx > $x1} {
          set cx [expr {$cx - $site_step}]
        }
        if {$cx < $x0} continue
        set distance [expr {abs($cx + $width_dbu / 2 - $px) + abs($cy + $row_step - $py)}]
        if {$distance >= $best_distance} continue
        set clear 1
        foreach tap $taps {
          lassign $tap tx0 tx1
          if {$cx < $tx1 && $cx + $width_dbu > $tx0} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        foreach blockage $blockages {
          lassign $blockage bx0 by0 bx1 by1
          if {$cx < $bx1 && $cx + $width_dbu > $bx0 && $cy < $by1 + $margin && $cy + 2 * $row_step > $by0 - $margin} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set best_distance $distance
        set best [list $cx $cy [lindex $lower 4] [lindex $upper 4]]
      }
    }
  }
  return $best
}

# Place the candidates, dropping any within 8 um of a cluster already kept
set places {}
foreach candidate $candidates {
  lassign $candidate x y origin
  set place [free_place $x $y $rows $rows_at $fixed_at $blockages $width_dbu $row_step $site_step $dbu]
  if {$place eq ""} {
    error "spares: no free place near $x $y"
  }
  lassign $place cx cy
  set near 0
  foreach kept $places {
    if {abs([lindex $kept 0] - $cx) + abs([lindex $kept 1] - $cy) < 8 * $dbu} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend places [concat $place [list $origin]]
  }
}

# Build each cluster
# Each cluster stands on free sites and is fixed, so that no later placement
# step moves or spreads it. Every input, flop clocks included, is tied low,
# and every output is left open. The flops stay off the clock tree, so they add no sink and no clock
# power. An ECO that uses one moves its clock pin onto the nearest leaf net.
set index 0
set origins {}
foreach place $places {
  lassign $place cx cy lower_orient upper_orient origin
  set prefix [format spare_%03d $index]
  dict incr origins $origin
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind name count} $cluster_content {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Lay the cells out on two rows, widest first
  # Each cell goes on the lower row while it fits there, so both rows stay
  # within the cluster's width.
  set next_x [list $cx $cx]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set width [[$inst getMaster] getWidth]
    set row [expr {[lindex $next_x 0] + $width <= $cx + $width_dbu ? 0 : 1}]
    set x [lindex $next_x $row]
    if {$x + $width > $cx + $width_dbu} {
      error "spares: $prefix overruns its place on the upper row"
    }
    $inst setOrient [expr {$row == 0 ? $lower_orient : $upper_orient}]
    $inst setLocation $x [expr {$cy + $row * $row_step}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lset next_x $row [expr {$x + $width}]
  }
  $tie_net setDoNotTouch 1
  incr index
}

# Check the number of clusters
if {$index != $::env(SPARE_CLUSTERS)} {
  error "spares: $index clusters placed, SPARE_CLUSTERS is $::env(SPARE_CLUSTERS)"
}

# Connect the supplies of the new cells
global_connect

# Report the clusters and their area
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
puts [format "spares: %d clusters of %.2f um width on two rows (%s)" $index [expr {$width_dbu / double($dbu)}] \
  [join [lmap {key value} $origins {format "%s %d" $key $value}] ", "]]
puts [format "spares: %.1f um2 of spare cells, %.2f%% of the %.1f um2 of other standard cells" \
  $area [expr {100.0 * $area / $cell_area}] $cell_area]
