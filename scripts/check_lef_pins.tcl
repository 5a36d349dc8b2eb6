# LEF abstract against the final DEF

source [file join [file dirname [info script]] pin_order.tcl]

# Take the tokens up to the next semicolon
proc statement {tokens index_name} {
  upvar $index_name i
  set start $i
  while {$i < [llength $tokens] && [lindex $tokens $i] ne ";"} {
    incr i
  }
  if {$i >= [llength $tokens]} {
    error "statement [lrange $tokens $start [expr {$start + 5}]] has no semicolon"
  }
  set words [lrange $tokens $start [expr {$i - 1}]]
  incr i
  return $words
}

# Read the rectangles of a PORT or OBS block up to its END
# Returns a list of {layer x0 y0 x1 y1} in um. A polygon or a via is an error,
# since the check compares rectangles.
proc read_shapes {tokens index_name owner} {
  upvar $index_name i
  set shapes {}
  set layer ""
  while {$i < [llength $tokens]} {
    set keyword [lindex $tokens $i]
    if {$keyword eq "END"} {
      incr i
      return $shapes
    }
    incr i
    set words [statement $tokens i]
    switch $keyword {
      LAYER {
        set layer [lindex $words 0]
      }
      RECT {
        if {[lindex $words 0] eq "MASK"} {
          set words [lrange $words 2 end]
        }
        if {[llength $words] != 4 || $layer eq ""} {
          error "$owner: unparsed RECT $words"
        }
        lassign $words x0 y0 x1 y1
        lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      CLASS - WIDTH - SPACING - DESIGNRULEWIDTH {
      }
      default {
        error "$owner: $keyword is not supported in a port or obstruction"
      }
    }
  }
  error "$owner: no END"
}

# Read one macro of a LEF
# Returns a dict with its size, origin, pins (name to direction, use and
# shapes) and obstruction shapes, all in um.
proc read_lef_macro {path macro} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all -line {#.*$} $text "" text
  set tokens [regexp -all -inline {\S+} [string map {";" " ; "} $text]]

  # Find the macro
  set i [lsearch -exact $tokens MACRO]
  while {$i >= 0 && [lindex $tokens [expr {$i + 1}]] ne $macro} {
    set i [lsearch -exact -start [expr {$i + 1}] $tokens MACRO]
  }
  if {$i < 0} {
    error "$path has no MACRO $macro"
  }
  incr i 2
  set result [dict create size {} origin {0 0} pins {} obstructions {}]
  while {$i < [llength $tokens]} {
    set keyword [lindex $tokens $i]
    incr i
    switch $keyword {
      END {
        if {[lindex $tokens $i] ne $macro} {
          error "MACRO $macro: unexpected END [lindex $tokens $i]"
        }
        return $result
      }
      SIZE {
        set words [statement $tokens i]
        if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
          error "MACRO $macro: unparsed SIZE $words"
        }
        dict set result size [list [lindex $words 0] [lindex $words 2]]
      }
      ORIGIN {
        dict set result origin [statement $tokens i]
      }
      CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY - EEQ - LEQ - FIXEDMASK {
        statement $tokens i
      }
      PIN {
        set name [lindex $tokens $i]
        incr i
        set pin [dict create direction "" use SIGNAL shapes {}]
        while {[lindex $tokens $i] ne "END"} {
          set pin_keyword [lindex $tokens $i]
          incr i
          if {$pin_keyword eq "PORT"} {
            dict lappend pin shapes {*}[read_shapes $tokens i "PIN $name"]
            continue
          }
          set words [statement $tokens i]
          switch $pin_keyword {
            DIRECTION {
              dict set pin direction [lindex $words 0]
            }
            USE {
              dict set pin use [lindex $words 0]
            }
            default {
              if {![string match ANTENNA* $pin_keyword] && $pin_keyword ni {SHAPE TAPERRULE NETEXPR MUSTJOIN}} {
                error "PIN $name: unparsed $pin_keyword"
              }
            }
          }
          if {$i >= [llength $tokens]} {
            error "PIN $name has no END"
          }
        }
        if {[lindex $tokens [expr {$i + 1}]] ne $name} {
          error "PIN $name ends as [lindex $tokens [expr {$i + 1}]]"
        }
        incr i 2
        dict set result pins $name $pin
      }
      OBS {
        dict lappend result obstructions {*}[read_shapes $tokens i "OBS"]
      }
      default {
        error "MACRO $macro: unparsed $keyword"
      }
    }
  }
  error "MACRO $macro has no END"
}

# Read the frozen die from the flow settings
proc read_frozen_die {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $text -> x0 y0 x1 y1]} {
    error "$path has no DIE_AREA"
  }
  return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Compare the abstract with the DEF
if {[llength $argv] != 3} {
  puts "usage: tclsh check_lef_pins.tcl LEF DEF FLOW_CONFIG"
  exit 1
}
lassign $argv lef_path def_path config_path
set tolerance 0.001
set reasons {}

puts "lef pins: reading $def_path"
if {[catch {read_def_pins $def_path} design]} {
  puts "lef pins: $design"
  puts "LEF PINS FAIL: the DEF could not be read"
  exit 1
}
set units [dict get $design units]
lassign [dict get $design die] die_x0 die_y0 die_x1 die_y1
set sorted [sort_pins $design]
foreach problem [dict get $sorted problems] {
  lappend reasons "DEF: $problem"
}

puts "lef pins: reading $lef_path"
set macro vrast
if {[catch {read_lef_macro $lef_path $macro} abstract]} {
  puts "lef pins: $abstract"
  puts "LEF PINS FAIL: the LEF could not be read"
  exit 1
}
lassign [dict get $abstract origin] origin_x origin_y

# Hold the size to the frozen die
if {[catch {read_frozen_die $config_path} frozen]} {
  puts "lef pins: $frozen"
  puts "LEF PINS FAIL: the frozen die could not be read"
  exit 1
}
lassign $frozen frozen_width frozen_height
set size [dict get $abstract size]
if {[llength $size] != 2} {
  lappend reasons "the LEF has no SIZE"
  set size {0 0}
}
lassign $size width height
puts [format "lef pins: SIZE %.3f x %.3f um, frozen die %.3f x %.3f um" $width $height $frozen_width $frozen_height]
if {abs($width - $frozen_width) > $tolerance || abs($height - $frozen_height) > $tolerance} {
  lappend reasons [format "SIZE %.3f x %.3f um is not the frozen die %.3f x %.3f um" \
    $width $height $frozen_width $frozen_height]
}
set def_width [expr {double($die_x1 - $die_x0) / $units}]
set def_height [expr {double($die_y1 - $die_y0) / $units}]
if {abs($def_width - $frozen_width) > $tolerance || abs($def_height - $frozen_height) > $tolerance} {
  lappend reasons [format "the DEF die %.3f x %.3f um is not the frozen die" $def_width $def_height]
}

# Gather the signal pins of both sides
set def_pins [dict create]
foreach edge {west east north} {
  foreach row [dict get $sorted edges $edge] {
    lassign $row name layer x y direction
    dict set def_pins $name [list $edge $direction]
  }
}
foreach pin [dict get $design pins] {
  set name [dict get $pin name]
  if {[dict get $pin use] ni {POWER GROUND} && ![dict exists $def_pins $name]} {
    dict set def_pins $name [list "" [dict get $pin direction]]
  }
}
set lef_signals {}
set lef_supplies {}
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] in {POWER GROUND}} {
    lappend lef_supplies $name
  } else {
    lappend lef_signals $name
  }
}
puts "lef pins: [llength $lef_signals] signal pins in the LEF, [dict size $def_pins] in the DEF"
puts "lef pins: supply pins in the LEF: [join [lsort $lef_supplies] {, }]"
foreach name [lsort [dict keys $def_pins]] {
  if {$name ni $lef_signals} {
    lappend reasons "$name is missing from the LEF"
  }
}
foreach name [lsort $lef_signals] {
  if {![dict exists $def_pins $name]} {
    lappend reasons "$name is in the LEF but not in the DEF"
  }
}

# Compare layer, edge, position and direction pin by pin
set def_shapes [dict create]
foreach pin [dict get $design pins] {
  dict set def_shapes [dict get $pin name] [dict get $pin shapes]
}
set matched 0
set compared 0
foreach name [lsort [dict keys $def_pins]] {
  if {$name ni $lef_signals} continue
  incr compared
  lassign [dict get $def_pins $name] def_edge def_direction
  set lef_pin [dict get $abstract pins $name]
  set lef_shapes [dict get $lef_pin shapes]
  set shapes [dict get $def_shapes $name]
  if {[llength $lef_shapes] != 1 || [llength $shapes] != 1} {
    lappend reasons "$name has [llength $lef_shapes] shapes in the LEF and [llength $shapes] in the DEF, expected one"
    continue
  }
  lassign [lindex $lef_shapes 0] lef_layer lx0 ly0 lx1 ly1
  set lx0 [expr {$lx0 + $origin_x}]
  set lx1 [expr {$lx1 + $origin_x}]
  set ly0 [expr {$ly0 + $origin_y}]
  set ly1 [expr {$ly1 + $origin_y}]
  lassign [lindex $shapes 0] def_layer dx0 dy0 dx1 dy1
  set dx0 [expr {double($dx0 - $die_x0) / $units}]
  set dx1 [expr {double($dx1 - $die_x0) / $units}]
  set dy0 [expr {double($dy0 - $die_y0) / $units}]
  set dy1 [expr {double($dy1 - $die_y0) / $units}]

  # Find the LEF pin's edge from its SIZE box
  set lef_edge ""
  foreach {edge touches} [list west [expr {abs($lx0) <= $tolerance}] east [expr {abs($lx1 - $width) <= $tolerance}] \
      north [expr {abs($ly1 - $height) <= $tolerance}] south [expr {abs($ly0) <= $tolerance}]] {
    if {$touches} {
      lappend lef_edge $edge
    }
  }
  set problems {}
  if {$lef_layer ne $def_layer} {
    lappend problems "layer $lef_layer in the LEF, $def_layer in the DEF"
  }
  if {$lef_edge ne $def_edge} {
    lappend problems "edge '$lef_edge' in the LEF, '$def_edge' in the DEF"
  }
  if {abs($lx0 - $dx0) > $tolerance || abs($ly0 - $dy0) > $tolerance
      || abs($lx1 - $dx1) > $tolerance || abs($ly1 - $dy1) > $tolerance} {
    lappend problems [format "at (%.3f %.3f %.3f %.3f) in the LEF, (%.3f %.3f %.3f %.3f) in the DEF" \
      $lx0 $ly0 $lx1 $ly1 $dx0 $dy0 $dx1 $dy1]
  }
  if {[dict get $lef_pin direction] ne $def_direction} {
    lappend problems "direction [dict get $lef_pin direction] in the LEF, $def_direction in the DEF"
  }
  if {[llength $problems] > 0} {
    lappend reasons "$name: [join $problems {, }]"
  } else {
    incr matched
  }
}
puts "lef pins: $matched of $compared pins match in layer, edge, position and direction"

# Require obstructions on every signal layer
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set count 0
  set box {}
  foreach shape [dict get $abstract obstructions] {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} continue
    incr count
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  if {$count == 0} {
    lappend reasons "the LEF has no OBS on $layer"
    puts "lef pins: OBS $layer none"
  } else {
    puts [format "lef pins: OBS %s %d shapes over (%.3f %.3f %.3f %.3f)" $layer $count {*}$box]
  }
}

# List the first reasons only, since one wrong SIZE moves a whole edge
if {[llength $reasons] > 0} {
  foreach reason [lrange $reasons 0 19] {
    puts "lef pins: $reason"
  }
  if {[llength $reasons] > 20} {
    puts "lef pins: and [expr {[llength $reasons] - 20}] more"
  }
  puts "LEF PINS FAIL: [llength $reasons] [expr {[llength $reasons] == 1 ? "reason" : "reasons"}]"
  exit 1
}
puts "LEF PINS PASS: $matched signal pins, SIZE and obstructions as the DEF and the frozen die"
