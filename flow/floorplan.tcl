# vrast outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)

# Keep the trial outline without a utilization
# Otherwise DIE_AREA and CORE_AREA are replaced by a 6:1 die whose core holds the
# scan netlist, its taps and the macros at FLOORPLAN_UTILIZATION percent.
if {![info exists ::env(FLOORPLAN_UTILIZATION)] || $::env(FLOORPLAN_UTILIZATION) eq ""} {
  puts "floorplan: no utilization given, trial die $::env(DIE_AREA)"
  return
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]

# Sum cell and macro areas
# Flops count at the area of their scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Estimate the taps
# tapcell puts one tap every tap distance in each row, and one at each end.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance $::env(TAP_DISTANCE)

# Solve for the core height
# (6 h_die - 2 m)(h_die - 2 m) = area, then round the rows up.
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set area [expr {($cell_area + $taps_area + $macro_area) / $utilization}]
  set a [expr {double($aspect)}]
  set b [expr {-2.0 * $margin * ($a + 1)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set taps_per_row [expr {$core_width / $tap_distance + 2}]
  set taps_area [expr {$rows * $taps_per_row * $tap_area}]
}

# Snap the outline to the site grid
set die_width [expr {round($die_width / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
set used [expr {($cell_area + $taps_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d flops as scan flops, cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  $flop_count $cell_area $taps_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows [expr {100 * $used}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
