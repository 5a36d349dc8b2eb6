# vrast outline report

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
lassign $::env(DIE_AREA) - - frozen_die_width frozen_die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set frozen_core_width [expr {$core_x1 - $core_x0}]
set frozen_core_height [expr {$core_y1 - $core_y0}]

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
set rows [expr {int(round($frozen_core_height / $row_height))}]
set taps_area [expr {$rows * ($frozen_core_width / $tap_distance + 2) * $tap_area}]

# Report the fill of the frozen core
set used [expr {($cell_area + $taps_area + $macro_area) / ($frozen_core_width * $frozen_core_height)}]
puts [format "floorplan: %d flops as scan flops, cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  $flop_count $cell_area $taps_area $macro_area]
puts [format "floorplan: frozen die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $frozen_die_width $frozen_die_height $frozen_core_width $frozen_core_height $rows [expr {100 * $used}]]

# Solve the outline that the utilization rule gives today
# (6 h_die - 2 m)(h_die - 2 m) = area, with the rows rounded up. At RTL freeze
# this gave the frozen outline, so a difference shows how far the netlist has
# moved since then.
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set area [expr {($cell_area + $taps_area + $macro_area) / $utilization}]
  set a [expr {double($aspect)}]
  set b [expr {-2.0 * $margin * ($a + 1)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set rule_rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
  set core_height [expr {$rule_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set taps_area [expr {$rule_rows * ($core_width / $tap_distance + 2) * $tap_area}]
}
set die_width [expr {round($die_width / $site_width) * $site_width}]
puts [format "floorplan: the %s%% rule would give die %.3f x %.3f um, %d rows (not applied)" \
  $::env(FLOORPLAN_UTILIZATION) $die_width $die_height $rule_rows]
