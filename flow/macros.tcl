# vrast macro placement

# Share the outline with the procs below
# The flow sources hooks inside a procedure, so these are made global first.
global block dbu core_x0 core_y0 site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width 0.054
set row_height 0.27

# Channel widths between facing pin edges
set store_channel 11.5
set bank_channel 8.6
set replay_channel 8.6

# Scale the plan's logic regions to this core
# The plan gives them on the trial die of 480 um.
set scale [expr {$core_width / 480.0}]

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
# Positions snap to the site and row grid of the core.
proc put_macro {inst x y orient} {
  global core_x0 core_y0 site_width row_height dbu
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc macro_width {inst} {
  global dbu
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
  global dbu
  expr {double([[$inst getMaster] getHeight]) / $dbu}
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
# The west macro is mirrored, so both pin edges face the shared channel.
set store_west [find_macro $block fakeram7_64x256 {u_prim_store u_sram_0 u_macro}]
set store_east [find_macro $block fakeram7_64x256 {u_prim_store u_sram_1 u_macro}]
set x [expr {$core_x0 + 50 * $scale}]
set channel_x0 [lindex [put_macro $store_west $x $core_y0 MY] 1]
lassign [put_macro $store_east [expr {$channel_x0 + $store_channel}] $core_y0 R0] channel_x1 store_end
block_channel $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + [macro_height $store_east]}]

# Hierarchical Z banks after the walker
# Each bank is a pair facing its own channel, and neighbouring banks stand back to back.
set z_start [expr {$store_end + 22 * $scale}]
set x $z_start
for {set bank 0} {$bank < 4} {incr bank} {
  set west [find_macro $block fakeram_256x64 [list u_hiz u_bank$bank u_sram_0 u_macro]]
  set east [find_macro $block fakeram_256x64 [list u_hiz u_bank$bank u_sram_1 u_macro]]
  set channel_x0 [lindex [put_macro $west $x $core_y0 MY] 1]
  lassign [put_macro $east [expr {$channel_x0 + $bank_channel}] $core_y0 R0] channel_x1 x
  set x [expr {$x + 0.5}]
  block_channel $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + [macro_height $east]}]
}
set z_end $x
set bank_height [macro_height $east]

# Save area upright at the west end
# On their side the save-area macros give the router no access to their pins
# (DRT-0073 on every pin), and upright in the middle they wall off the strip's
# buses (GRT-0116), so they stand at the west end, where only the west pins
# cross them on M6.
set save_west [find_macro $block fakeram_256x128 {u_ctx u_sram_0 u_macro}]
set save_east [find_macro $block fakeram_256x128 {u_ctx u_sram_1 u_macro}]
set save_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - [macro_height $save_west]) / 2 / $row_height) * $row_height}]
set channel_x0 [lindex [put_macro $save_west [expr {$core_x0 + 8}] $save_y MY] 1]
lassign [put_macro $save_east [expr {$channel_x0 + $bank_channel}] $save_y R0] channel_x1 save_end
block_channel $channel_x0 $save_y $channel_x1 [expr {$save_y + [macro_height $save_east]}]
if {$save_end > [lindex [[$store_west getBBox] xMin] 0] / double($dbu) - 4} {
  error "macros: the save area at the west end reaches the store"
}

# Replay window at the east end
# Two pairs, each facing its own channel, stand one above the other.
set replay_end [expr {$core_x1 - 16 * $scale}]
set lane_width [macro_width [find_macro $block fakeram7_128x64 {u_quad_out u_sram_lane0 u_macro}]]
set replay_start [expr {$replay_end - 2 * $lane_width - $replay_channel}]
if {$replay_start < $z_end + 20} {
  error "macros: the replay window at $replay_start um leaves no room after the Z banks at $z_end um"
}
set y $core_y0
foreach {west_lane east_lane} {0 1 2 3} {
  set west [find_macro $block fakeram7_128x64 [list u_quad_out u_sram_lane$west_lane u_macro]]
  set east [find_macro $block fakeram7_128x64 [list u_quad_out u_sram_lane$east_lane u_macro]]
  set channel_x0 [lindex [put_macro $west $replay_start $y MY] 1]
  set channel_x1 [lindex [put_macro $east [expr {$channel_x0 + $replay_channel}] $y R0] 0]
  block_channel $channel_x0 $y $channel_x1 [expr {$y + [macro_height $east]}]
  set y [expr {$y + [macro_height $east] + 0.5}]
}
