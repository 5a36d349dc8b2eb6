# vrast macro pins on routing tracks

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the shift onto the nearest track of a layer
# Direction x uses the vertical tracks, y the horizontal ones.
proc track_shift {block tech layer_name direction coordinate} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$direction eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(double($coordinate - $first) / $step)}]
  list [expr {$first + $index * $step - $coordinate}] $step
}

# Move each macro by less than a track pitch
# The SRAM pins are small squares on M4, which the router reaches only on an
# M4 track. A macro on its side is also reached from M5, so its pins go on M5
# tracks as well. A shift that would leave the core goes the other way.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  if {$pin_box eq ""} {
    error "macro tracks: [$inst getName] has no signal pin"
  }
  set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [track_shift $block $tech M4 y $center_y] dy pitch_y
  set dx 0
  set pitch_x 0
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lassign [track_shift $block $tech M5 x $center_x] dx pitch_x
  }
  set box [$inst getBBox]
  if {[$box yMin] + $dy < [$core yMin]} { incr dy $pitch_y }
  if {[$box yMax] + $dy > [$core yMax]} { incr dy -$pitch_y }
  if {[$box xMin] + $dx < [$core xMin]} { incr dx $pitch_x }
  if {[$box xMax] + $dx > [$core xMax]} { incr dx -$pitch_x }
  if {$dx == 0 && $dy == 0} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
  incr moved
  puts [format "macro tracks: %-40s moved by %+.3f %+.3f um" [$inst getName] \
    [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
}
puts "macro tracks: $moved macros moved onto their pins' tracks"

# Check that no two macros overlap after the moves
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macro tracks: [$first getName] overlaps [$second getName]"
    }
  }
}
