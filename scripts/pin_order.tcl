# Pin order of the block from its DEF

# Turn a pin shape by the pin's orientation
# The orientations follow the DEF names: N, W, S and E turn by 0, 90, 180 and
# 270 degrees, and the F forms mirror first.
proc orient_point {orientation x y} {
  switch $orientation {
    N  { return [list $x $y] }
    W  { return [list [expr {-$y}] $x] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orientation"
}

# Read the units, the die and the PINS section of a DEF
# Returns a dict with the units per um, the die corners and the pins in DEF
# units. Each pin holds its name, direction, use and its placed shapes as
# {layer x0 y0 x1 y1}, with the shapes of unplaced ports in unplaced. A line
# that the parser does not know is an error.
proc read_def_pins {path} {
  set channel [open $path]
  set units ""
  set die ""
  set declared ""
  set text ""
  set state before
  while {[gets $channel line] >= 0} {
    if {$state eq "inside"} {
      if {[regexp {^\s*END\s+PINS\s*$} $line]} {
        set state after
        break
      }
      append text $line "\n"
    } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> units]} {
    } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> area]} {
      set die [regexp -all -inline -- {-?[0-9]+} $area]
    } elseif {[regexp {^\s*PINS\s+([0-9]+)\s*;} $line -> declared]} {
      set state inside
    }
  }
  close $channel
  if {$units eq ""} {
    error "$path has no UNITS DISTANCE MICRONS line"
  }
  if {[llength $die] != 4} {
    error "$path has no rectangular DIEAREA"
  }
  if {$state ne "after"} {
    error "$path has no complete PINS section"
  }

  # Parse one statement a pin
  set pins {}
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[llength $tokens] == 0} continue
    if {[lindex $tokens 0] ne "-"} {
      error "unparsed pin statement: [string range [string trim $statement] 0 60]"
    }
    set pin [dict create name [lindex $tokens 1] direction "" use SIGNAL special 0 shapes {} unplaced {}]
    set port_shapes {}
    set ports 0
    set i 2
    set count [llength $tokens]
    while {$i < $count} {
      if {[lindex $tokens $i] ne "+"} {
        error "pin [dict get $pin name]: unparsed token [lindex $tokens $i]"
      }
      set keyword [lindex $tokens [expr {$i + 1}]]
      switch $keyword {
        NET {
          incr i 3
        }
        SPECIAL {
          dict set pin special 1
          incr i 2
        }
        DIRECTION {
          dict set pin direction [lindex $tokens [expr {$i + 2}]]
          incr i 3
        }
        USE {
          dict set pin use [lindex $tokens [expr {$i + 2}]]
          incr i 3
        }
        PORT {
          # Close the port before, which had no placement
          if {[llength $port_shapes] > 0} {
            dict lappend pin unplaced {*}$port_shapes
          }
          set port_shapes {}
          incr ports
          incr i 2
        }
        LAYER {
          set layer [lindex $tokens [expr {$i + 2}]]
          set j [expr {$i + 3}]
          while {[lindex $tokens $j] in {MASK SPACING DESIGNRULEWIDTH}} {
            incr j 2
          }
          set corners [lrange $tokens $j [expr {$j + 7}]]
          if {![regexp {^\( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} $corners -> x0 y0 x1 y1]} {
            error "pin [dict get $pin name]: unparsed LAYER shape $corners"
          }
          lappend port_shapes [list $layer $x0 $y0 $x1 $y1]
          incr i [expr {$j + 8 - $i}]
        }
        FIXED - PLACED - COVER {
          set placement [lrange $tokens [expr {$i + 2}] [expr {$i + 6}]]
          if {![regexp {^\( (-?[0-9]+) (-?[0-9]+) \) (F?[NSEW])$} $placement -> px py orientation]} {
            error "pin [dict get $pin name]: unparsed placement $placement"
          }
          if {$ports == 0} {
            incr ports
          }
          foreach shape $port_shapes {
            lassign $shape layer x0 y0 x1 y1
            lassign [orient_point $orientation $x0 $y0] ax ay
            lassign [orient_point $orientation $x1 $y1] bx by
            dict lappend pin shapes [list $layer [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] \
              [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]]
          }
          set port_shapes {}
          incr i 7
        }
        POLYGON - VIA - GROUNDSENSITIVITY - SUPPLYSENSITIVITY - NETEXPR - ANTENNAPINPARTIALMETALAREA {
          error "pin [dict get $pin name]: + $keyword is not supported"
        }
        default {
          error "pin [dict get $pin name]: unparsed keyword $keyword"
        }
      }
    }
    if {[llength $port_shapes] > 0} {
      dict lappend pin unplaced {*}$port_shapes
    }
    lappend pins $pin
  }
  if {[llength $pins] != $declared} {
    error "PINS declares $declared pins, the section holds [llength $pins]"
  }
  return [dict create units $units die $die pins $pins]
}

# Find the edge of each signal pin and hold it to the edge rules
# Returns a dict with the signal pins by edge, as {name layer x y direction}
# with the centre in DEF units, the supply pins, and the problems found.
proc sort_pins {design} {
  set allowed [dict create west {M4 M6} east {M4 M6} north {M5}]
  lassign [dict get $design die] die_x0 die_y0 die_x1 die_y1
  set edges [dict create west {} east {} north {}]
  set supplies {}
  set problems {}
  foreach pin [dict get $design pins] {
    set name [dict get $pin name]
    if {[dict get $pin use] in {POWER GROUND}} {
      lappend supplies $pin
      continue
    }
    set shapes [dict get $pin shapes]
    if {[llength [dict get $pin unplaced]] > 0 || [llength $shapes] == 0} {
      lappend problems "$name has no placement"
      continue
    }
    if {[llength $shapes] != 1} {
      lappend problems "$name has [llength $shapes] shapes, a signal pin has one"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set touched {}
    if {$x0 == $die_x0} {
      lappend touched west
    }
    if {$x1 == $die_x1} {
      lappend touched east
    }
    if {$y1 == $die_y1} {
      lappend touched north
    }
    if {$y0 == $die_y0} {
      lappend touched south
    }
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    if {[llength $touched] == 0} {
      set units [dict get $design units]
      lappend problems [format "%s at (%.3f, %.3f) um is off every edge" $name \
        [expr {($centre_x - $die_x0) / $units}] [expr {($centre_y - $die_y0) / $units}]]
      continue
    }
    if {[llength $touched] > 1} {
      lappend problems "$name touches the [join $touched { and }] edges"
      continue
    }
    set edge [lindex $touched 0]
    if {$edge eq "south"} {
      lappend problems "$name is on the south edge, which has no pins"
      continue
    }
    if {$layer ni [dict get $allowed $edge]} {
      lappend problems "$name is on $layer, the $edge edge takes [join [dict get $allowed $edge] { and }]"
      continue
    }
    dict lappend edges $edge [list $name $layer $centre_x $centre_y [dict get $pin direction]]
  }

  # Order west and east from south to north, north from west to east
  foreach edge {west east} {
    dict set edges $edge [lsort -real -index 3 [dict get $edges $edge]]
  }
  dict set edges north [lsort -real -index 2 [dict get $edges north]]
  return [dict create edges $edges supplies $supplies problems $problems]
}

# Write the pin order document
proc write_pin_order {design sorted path} {
  set units [dict get $design units]
  lassign [dict get $design die] die_x0 die_y0 die_x1 die_y1
  set edges [dict get $sorted edges]
  set width [format %.3f [expr {double($die_x1 - $die_x0) / $units}]]
  set height [format %.3f [expr {double($die_y1 - $die_y0) / $units}]]

  set temporary $path.tmp
  set channel [open $temporary w]
  puts $channel ".. Generated by make pin-order from the final layout's DEF. Do not edit."
  puts $channel ""
  puts $channel "Vandalia-RAST pin order"
  puts $channel "======================="
  puts $channel ""
  puts $channel "This list gives every signal pin of the block vrast in the order in which the"
  puts $channel "final layout places it along its edge, so that you can order the buses of the"
  puts $channel "cluster top to match. The die is $width x $height um. Each offset is the"
  puts $channel "x and y of the pin centre from the die's south-west corner, in um. The west and"
  puts $channel "east edges are listed from south to north, and the north edge from west to"
  puts $channel "east. Pins on the west and east edges are on M4 and M6, and pins on the north"
  puts $channel "edge are on M5. The south edge has no pins."
  foreach edge {west east north} title {"West edge" "East edge" "North edge"} {
    set rows [dict get $edges $edge]
    puts $channel ""
    puts $channel $title
    puts $channel [string repeat - [string length $title]]
    puts $channel ""
    puts $channel "The $edge edge has [llength $rows] pins."
    puts $channel ""
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel "   :widths: 40 15 15 15 15"
    puts $channel ""
    puts $channel "   * - pin"
    puts $channel "     - layer"
    puts $channel "     - x (um)"
    puts $channel "     - y (um)"
    puts $channel "     - direction"
    foreach row $rows {
      lassign $row name layer x y direction
      puts $channel "   * - ``$name``"
      puts $channel "     - $layer"
      puts $channel "     - [format %.3f [expr {($x - $die_x0) / $units}]]"
      puts $channel "     - [format %.3f [expr {($y - $die_y0) / $units}]]"
      puts $channel "     - [string tolower $direction]"
    }
  }

  # Describe the supply pins by their straps
  set supplies [dict get $sorted supplies]
  if {[llength $supplies] > 0} {
    puts $channel ""
    puts $channel "Supply pins"
    puts $channel "-----------"
    puts $channel ""
    puts $channel "The supply pins are not on an edge. Each is a set of straps across the die,"
    puts $channel "which the cluster top connects from above."
    puts $channel ""
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel "   :widths: 20 20 60"
    puts $channel ""
    puts $channel "   * - pin"
    puts $channel "     - use"
    puts $channel "     - straps"
    foreach pin $supplies {
      set counts [dict create]
      foreach shape [dict get $pin shapes] {
        dict incr counts [lindex $shape 0]
      }
      set straps {}
      foreach layer [lsort [dict keys $counts]] {
        lappend straps "[dict get $counts $layer] on $layer"
      }
      puts $channel "   * - ``[dict get $pin name]``"
      puts $channel "     - [string tolower [dict get $pin use]]"
      puts $channel "     - [join $straps {, }]"
    }
  }
  close $channel
  file rename -force $temporary $path
}

# Check the pins of a DEF and write their order
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 2} {
    puts "usage: tclsh pin_order.tcl DEF OUTPUT"
    exit 1
  }
  lassign $argv def_path output_path
  puts "pin order: reading $def_path"
  if {[catch {read_def_pins $def_path} design]} {
    puts "pin order: $design"
    puts "PIN ORDER FAIL: the DEF could not be read"
    exit 1
  }
  puts "pin order: [llength [dict get $design pins]] pins"
  set sorted [sort_pins $design]
  foreach edge {west east north} {
    puts "pin order: $edge edge [llength [dict get $sorted edges $edge]]"
  }
  puts "pin order: supply [llength [dict get $sorted supplies]]"
  set problems [dict get $sorted problems]
  if {[llength $problems] > 0} {
    foreach problem $problems {
      puts "pin order: $problem"
    }
    puts "PIN ORDER FAIL: [llength $problems] [expr {[llength $problems] == 1 ? "pin breaks" : "pins break"}] the edge rules"
    exit 1
  }
  write_pin_order $design $sorted $output_path
  puts "pin order: wrote $output_path"
  puts "PIN ORDER PASS"
}
