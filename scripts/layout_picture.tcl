# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set mode routed
if {[info exists ::env(PICTURE_MODE)]} {
  set mode $::env(PICTURE_MODE)
}
if {$mode ni {routed floorplan spares}} {
  error "picture: unknown PICTURE_MODE $mode, expected routed, floorplan or spares"
}

# Draw the whole die without the supply nets
if {$mode eq "routed"} {
  set resolution 0.125
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
  puts "picture: wrote $::env(PICTURE_PNG)"
  exit
}

# Draw the floorplan: cells, macros by function, stations and pins
# In the spares mode the spare-cell clusters are marked on top.
proc draw_floorplan {} {
  global mode
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]

  # Hide routing, power and the insides of cells
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true

  # Keep the pin names on, since the pin markers go off with them. At this
  # scale the viewer has no room to draw the names.
  gui::set_display_controls "Shape Types/Pin Names" visible true

  # Drop the supply pins
  # Their ports are the M8 and M9 straps over the whole die, and every strap
  # would get a pin marker on the north or south edge.
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }

  # Highlight the placed standard cells
  # At this scale the viewer skips cells smaller than a pixel, but it draws
  # every highlighted cell. Taps and fillers stay hidden.
  set cell_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] 5
      incr cell_count
    }
  }
  puts "picture: $cell_count standard cells"

  # Outline and label the macros by function
  set functions {
    u_ctx.*         "save area"       3
    u_prim_store.*  "primitive store" 1
    u_hiz.u_bank0.* "Z bank 0"        2
    u_hiz.u_bank1.* "Z bank 1"        2
    u_hiz.u_bank2.* "Z bank 2"        2
    u_hiz.u_bank3.* "Z bank 3"        2
    u_quad_out.*    "replay window"   4
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set labelled 0
  foreach {pattern function group} $functions {
    set x0 $die_x1
    set y0 $die_y1
    set x1 $die_x0
    set y1 $die_y0
    set count 0
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} continue
      gui::highlight_inst [$inst getName] $group
      set box [$inst getBBox]
      set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
      set y0 [expr {min($y0, double([$box yMin]) / $dbu)}]
      set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
      set y1 [expr {max($y1, double([$box yMax]) / $dbu)}]
      incr count
    }
    if {$count == 0} {
      error "picture: no macro for $function ($pattern)"
    }
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $function center white 11
    puts [format "picture: %s, %d macros from %.1f to %.1f um" $function $count $x0 $x1]
    incr labelled $count
  }
  if {$labelled != [llength $macros]} {
    error "picture: $labelled of [llength $macros] macros have a function"
  }

  # Shade the station regions and label them below the south edge
  gui::set_display_controls "Misc/Regions" color "#ffffff60"
  set regions [$block getRegions]
  if {[llength $regions] == 0} {
    error "picture: the DEF holds no station region"
  }
  foreach region $regions {
    set name [string map {_ " "} [$region getName]]
    regsub {([a-z])([0-9]+)$} $name {\1 \2} name
    foreach box [$region getBoundaries] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      gui::add_label $x [expr {$die_y0 - 1.5}] $name "top center" white 10
      puts [format "picture: station %s from %.1f to %.1f um" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }

  # Sort the signal pins by edge
  foreach edge {west east north south} {
    set pins($edge) 0
    set layers($edge) {}
    set low($edge) {}
    set high($edge) {}
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
          south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        set along [expr {$edge in {north south} ? $x : $y}]
        incr pins($edge)
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers($edge)} {
          lappend layers($edge) $layer
        }
        if {$low($edge) eq "" || $along < $low($edge)} {
          set low($edge) $along
        }
        if {$high($edge) eq "" || $along > $high($edge)} {
          set high($edge) $along
        }
      }
    }
  }

  # Label each edge above the die
  # The pin markers stand outside the die, so the labels go above them.
  set label_y [expr {$die_y1 + 13.0}]
  foreach edge {west north east south} {
    set layer_text [join [lsort $layers($edge)] " and "]
    if {$pins($edge) == 0} {
      set text "$edge edge, no pins"
    } else {
      set text "$edge edge, $pins($edge) pins on $layer_text"
    }
    puts [format "picture: %s" $text]
    switch $edge {
      west {
        gui::add_label [expr {$die_x0 - 12.0}] $label_y "\u25c0 $text" "bottom left" white 11
      }
      east {
        gui::add_label [expr {$die_x1 + 12.0}] $label_y "$text \u25b6" "bottom right" white 11
      }
      north {
        if {$pins(north) > 0} {
          gui::add_label [expr {($low(north) + $high(north)) / 2}] $label_y "\u25b2 $text" "bottom center" white 11
        }
      }
      south {
        gui::add_label [expr {($die_x0 + $die_x1) / 2}] [expr {$die_y0 - 1.5}] $text "top center" gray 10
      }
    }
  }

  # Mark each spare-cell cluster at its center
  # A cluster is a few um wide, so a marker shows where it stands. A cluster
  # with an input off its tie net has a spare in use by an ECO.
  if {$mode eq "spares"} {
    set clusters {}
    set used {}
    foreach inst [$block getInsts] {
      if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match spare_*_low [[$iterm getNet] getName]]} {
          dict set used $cluster 1
        }
      }
      set box [$inst getBBox]
      dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {[dict size $clusters] == 0} {
      error "picture: the DEF holds no spare cell"
    }
    dict for {cluster points} $clusters {
      set xs [lmap {x y} $points { set x }]
      set ys [lmap {x y} $points { set y }]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set color [expr {[dict exists $used $cluster] ? "red" : "yellow"}]
      gui::add_label $x $y "\u25cf" center $color 12
    }
    gui::add_label [expr {$die_x0 + 0.8 * ($die_x1 - $die_x0)}] [expr {$die_y0 - 1.5}] \
      "\u25cf [dict size $clusters] spare-cell clusters" "top center" yellow 10
    if {[dict size $used] > 0} {
      gui::add_label [expr {$die_x0 + 0.8 * ($die_x1 - $die_x0)}] [expr {$die_y0 - 6.0}] \
        "\u25cf [dict size $used] with spares in use" "top center" red 10
    }
    puts "picture: [dict size $clusters] spare-cell clusters, [dict size $used] with spares in use"
  }

  # Save the die with room for markers and labels
  set width 1600
  if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
  }
  set bottom [expr {$mode eq "spares" ? 13.0 : 9.0}]
  save_image -width $width \
    -area [list [expr {$die_x0 - 14.0}] [expr {$die_y0 - $bottom}] [expr {$die_x1 + 14.0}] [expr {$die_y1 + 20.0}]] \
    $::env(PICTURE_PNG)
  puts "picture: wrote $::env(PICTURE_PNG)"
}

# Run the drawing in an offscreen GUI
# Labels and highlights need a running GUI. Under openroad -gui an error
# leaves the GUI waiting for input and the exit code is lost, so the script
# starts the GUI itself for the drawing alone.
if {[catch {gui::show draw_floorplan false}]} {
  puts "picture: the floorplan drawing failed"
  exit 1
}
exit
