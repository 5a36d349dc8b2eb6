# vrast macro placement

# Share the outline with the procs below
# The flow sources hooks inside a procedure, so these are made global first.
global block dbu core_x0 core_y0 site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set site_width 0.054
set row_height 0.27

# Check the frozen core
# Every position below is in um on the die and holds only for this core.
set core_box [lmap edge {xMin yMin xMax yMax} {format %.3f [expr {double([$core $edge]) / $dbu}]}]
if {$core_box ne {1.080 1.080 538.380 88.830}} {
  error "macros: the core $core_box is not the frozen 1.080 1.080 538.380 88.830"
}

# Find a macro by master and by its instance path
# Flat synthesis may join the levels with any separator.
proc find_macro {block master path} {
  set pattern "(^|\[^a-zA-Z0-9\])[join $path {[^a-zA-Z0-9]+}]$"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match [join $path /]"
  }
  return [lindex $found 0]
}

# Place a macro by the lower left corner of its outline
# The corner must lie on the site and row grid of the core.
proc put_macro {inst x y orient} {
  global core_x0 core_y0 site_width row_height dbu
  set sites [expr {($x - $core_x0) / $site_width}]
  set rows [expr {($y - $core_y0) / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "macros: [$inst getName] at $x $y is off the site and row grid"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Read one edge of a placed macro in um
proc macro_edge {inst edge} {
  global dbu
  expr {double([[$inst getBBox] $edge]) / $dbu}
}

# Keep global placement out of a channel
# The blockage is soft, so repair can still put buffers beside the macro pins.
proc block_channel {x0 y0 x1 y1} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "macros: soft blockage %8.3f %8.3f %8.3f %8.3f" $x0 $y0 $x1 $y1]
}

# Primitive store against the south edge
# The west macro is mirrored, so both pin edges face the shared channel of
# 11.516 um. The macros are 33.250 x 46.800 um.
set store_west [find_macro $block fakeram7_64x256 {u_prim_store u_sram_0 u_macro}]
set store_east [find_macro $block fakeram7_64x256 {u_prim_store u_sram_1 u_macro}]
put_macro $store_west 57.024 1.080 MY
put_macro $store_east 101.790 1.080 R0
block_channel 90.274 1.080 101.790 47.880

# Hierarchical Z banks after the walker
# Each bank is a pair facing its own channel of 8.606 um, and neighbouring
# banks stand back to back 0.506 um apart. The macros are 16.720 x 42.000 um.
foreach {bank west_x east_x} {
  0 159.678 185.004
  1 202.230 227.556
  2 244.782 270.108
  3 287.334 312.660
} {
  set west [find_macro $block fakeram_256x64 [list u_hiz u_bank$bank u_sram_0 u_macro]]
  set east [find_macro $block fakeram_256x64 [list u_hiz u_bank$bank u_sram_1 u_macro]]
  put_macro $west $west_x 1.080 MY
  put_macro $east $east_x 1.080 R0
  block_channel [expr {$west_x + 16.720}] 1.080 $east_x 43.080
}
set z_end [expr {[macro_edge $east xMax] + 0.5}]

# Save area upright at the west end
# On their side the save-area macros give the router no access to their pins
# (DRT-0073 on every pin), and upright in the middle they wall off the strip's
# buses (GRT-0116), so they stand at the west end, where only the west pins
# cross them on M6. The pair starts 8 um from the west core edge and faces a
# channel of 8.606 um. Its row at 2.700 um is the last one at or below the
# position that centres its 84 um in the core's height.
set save_west [find_macro $block fakeram_256x128 {u_ctx u_sram_0 u_macro}]
set save_east [find_macro $block fakeram_256x128 {u_ctx u_sram_1 u_macro}]
put_macro $save_west 9.072 2.700 MY
put_macro $save_east 34.398 2.700 R0
block_channel 25.792 2.700 34.398 86.700
if {[macro_edge $save_east xMax] > [macro_edge $store_west xMin] - 4} {
  error "macros: the save area at the west end reaches the store"
}

# Replay window at the east end
# Two pairs, each facing its own channel of 8.606 um, stand one above the
# other. The macros are 16.720 x 21.600 um.
set lane0 [find_macro $block fakeram7_128x64 {u_quad_out u_sram_lane0 u_macro}]
set lane1 [find_macro $block fakeram7_128x64 {u_quad_out u_sram_lane1 u_macro}]
set lane2 [find_macro $block fakeram7_128x64 {u_quad_out u_sram_lane2 u_macro}]
set lane3 [find_macro $block fakeram7_128x64 {u_quad_out u_sram_lane3 u_macro}]
put_macro $lane0 478.440 1.080 MY
put_macro $lane1 503.766 1.080 R0
block_channel 495.160 1.080 503.766 22.680

# Place the upper replay pair
# Its macros stand on the row at 23.220 um, while its channel blockage starts
# 0.5 um above the lower pair at 23.180 um and so ends 0.040 um below them.
put_macro $lane2 478.440 23.220 MY
put_macro $lane3 503.766 23.220 R0
block_channel 495.160 23.180 503.766 44.780

# Check the room after the Z banks
set replay_start [macro_edge $lane0 xMin]
if {$replay_start < $z_end + 20} {
  error "macros: the replay window at $replay_start um leaves no room after the Z banks at $z_end um"
}
