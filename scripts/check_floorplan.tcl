# Floorplan and scan check of a placed vrast

if {[llength $argv] != 3} {
  puts "usage: tclsh scripts/check_floorplan.tcl PLACED.def CONFIG.mk \"LEF files\""
  exit 2
}
lassign $argv def_file config_file lef_files
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Read the flow settings
set settings {}
foreach line [split [read_text $config_file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    result 0 settings "$config_file sets no $name"
    puts "$passed passed, $failed failed"
    exit 1
  }
}

# Read cell sizes and classes from the LEF files
set sizes {}
set blocks {}
set spacers {}
foreach lef $lef_files {
  set master ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $master [list $width $height]
    }
    if {$master ne "" && [regexp {^\s*CLASS\s+BLOCK} $line]} {
      dict set blocks $master 1
    }
    if {$master ne "" && [regexp {^\s*CLASS\s+CORE\s+SPACER} $line]} {
      dict set spacers $master 1
    }
  }
}
puts "check: [dict size $sizes] masters from [llength $lef_files] LEF files"

# Read the DEF
set def [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu]} {
  result 0 def "no units in $def_file"
  puts "$passed passed, $failed failed"
  exit 1
}
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_x0 die_y0 die_x1 die_y1
foreach name {die_x0 die_y0 die_x1 die_y1} {
  set $name [expr {double([set $name]) / $dbu}]
}

proc section {def name} {
  set start [string first "\n$name " $def]
  set end [string first "\nEND $name" $def $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $def [string first ";" $def $start]+1 $end]
  set items {}
  foreach item [split [string map {"\n" " "} $body] ";"] {
    set item [string trim $item]
    if {[string match "- *" $item]} {
      lappend items $item
    }
  }
  return $items
}

# Take the core from the rows
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
set row_height 0.27
foreach {-> x y count step} [regexp -all -inline {\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $def] {
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $count * double($step) / $dbu)}]
  set core_y1 [expr {max($core_y1, $y + $row_height)}]
}
puts [format "check: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_x0 $core_y0 $core_x1 $core_y1]

# Collect the components
set macros {}
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
set plain_flops {}
set scan_flops 0
set west_registers {}
set unknown {}
set spare_area 0.0
set spare_cells {}
set standard_cells {}
foreach item [section $def COMPONENTS] {
  if {![regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $item -> name master x y orient]} {
    lappend unknown $name
    continue
  }
  if {![dict exists $sizes $master]} {
    lappend unknown $master
    continue
  }
  lassign [dict get $sizes $master] width height
  if {$orient in {W E FW FE}} {
    lassign [list $height $width] width height
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set area [expr {$width * $height}]
  if {[dict exists $blocks $master]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list $name $master $orient {*}$box]
  } elseif {[dict exists $spacers $master]} {
    set spacer_area [expr {$spacer_area + $area}]
  } elseif {[regexp {^spare_(\d+)_(.*)$} $name -> cluster kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend spare_cells $cluster [list [regsub {_\d+$} $kind {}] $master {*}$box]
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* $master]} {
      lappend standard_cells [list [expr {$x + $width / 2}] [expr {$y + $height / 2}] $name]
    }
  }
  foreach pattern {u_prim_in.port_* u_prim_in.prim_credit* u_attr_pipe.stage1*} {
    if {[string match $pattern $name]} {
      lappend west_registers [list $name {*}$box]
    }
  }
  if {[string match DFF* $master]} {
    lappend plain_flops $name
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  }
}
result [expr {[llength $unknown] == 0}] components "[llength $unknown] unreadable or unknown, such as [lindex $unknown 0]"

# Utilization
# Filler and decap cells of a routed layout fill the free rows and are left
# out, and the spare cells are counted apart.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
result [expr {abs($utilization - $target) <= 3.0}] utilization \
  [format "%.1f%% of the core (cells %.1f, macros %.1f um2; spares %.1f and fill %.1f um2 left out), target %s%% within 3 points" \
    $utilization $cell_area $macro_area $spare_area $spacer_area $target]

# Outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set target [dict get $settings FLOORPLAN_ASPECT]
result [expr {abs($aspect / $target - 1) < 0.005}] outline [format "aspect %.4f, target %s:1" $aspect $target]

# Frozen outline
# The die and core were frozen at RTL freeze. The flow settings and the layout
# must both give exactly these.
set frozen_die {0.000 0.000 539.460 89.910}
set frozen_core {1.080 1.080 538.380 88.830}
proc same_box {box frozen} {
  if {[llength $box] != 4} {
    return 0
  }
  foreach value $box expected $frozen {
    if {![string is double -strict $value] || abs($value - $expected) > 0.0005} {
      return 0
    }
  }
  return 1
}
set layout_die [list $die_x0 $die_y0 $die_x1 $die_y1]
set layout_core [list $core_x0 $core_y0 $core_x1 $core_y1]
set settings_die [expr {[dict exists $settings DIE_AREA] ? [dict get $settings DIE_AREA] : {}}]
set settings_core [expr {[dict exists $settings CORE_AREA] ? [dict get $settings CORE_AREA] : {}}]
result [expr {[same_box $layout_die $frozen_die] && [same_box $layout_core $frozen_core]}] frozen_outline \
  [format "die %s, core %s in the layout, frozen die %s, core %s" \
    [join [lmap value $layout_die { format %.3f $value }]] [join [lmap value $layout_core { format %.3f $value }]] \
    $frozen_die $frozen_core]
result [expr {[same_box $settings_die $frozen_die] && [same_box $settings_core $frozen_core]}] frozen_settings \
  "DIE_AREA {$settings_die}, CORE_AREA {$settings_core} in $config_file"

# Macros inside the core
set outside {}
foreach macro $macros {
  lassign $macro name master orient x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    lappend outside $name
  }
}
result [expr {[llength $macros] == 16 && [llength $outside] == 0}] macros_in_core \
  "[llength $macros] macros, [llength $outside] outside the core [lindex $outside 0]"

# Pin edge of a macro whose pins are on its west side at R0
proc pin_side {orient} {
  dict get {N west FS west S east FN east W south FW south E north FE north} $orient
}

proc group_of {master} {
  global macros
  lmap macro $macros { if {[lindex $macro 1] ne $master} continue; set macro }
}

proc span {group index} {
  set values [lmap macro $group { lindex $macro $index }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Allow for the move onto routing tracks
# The floorplan moves each macro by less than a track pitch, after its
# blockages are made, so that its pins sit on routing tracks.
set track_slack 0.3

# Macros in data-flow order against the south edge
set store [group_of fakeram7_64x256]
set banks [group_of fakeram_256x64]
set replay [group_of fakeram7_128x64]
set save [group_of fakeram_256x128]
set counts [list [llength $store] [llength $banks] [llength $replay] [llength $save]]
if {$counts ne {2 8 4 2}} {
  result 0 macro_order "macro counts $counts, expected 2 8 4 2"
} else {
  set store_x1 [lindex [span $store 5] 1]
  set banks_x [list [lindex [span $banks 3] 0] [lindex [span $banks 5] 1]]
  set replay_x [list [lindex [span $replay 3] 0] [lindex [span $replay 5] 1]]
  set south_ok 1
  foreach group [list $store $banks $replay] {
    if {abs([lindex [span $group 4] 0] - $core_y0) > $track_slack} {
      set south_ok 0
    }
  }
  set order_ok [expr {$store_x1 < [lindex $banks_x 0] && [lindex $banks_x 1] < [lindex $replay_x 0]}]
  result [expr {$south_ok && $order_ok}] macro_order \
    [format "store to %.1f, Z banks %.1f to %.1f, replay %.1f to %.1f um, against the south edge: %s" \
      $store_x1 {*}$banks_x {*}$replay_x [expr {$south_ok ? "yes" : "no"}]]

  # Orientations
  set upright_ok 1
  foreach macro [concat $store $banks $replay] {
    if {[lindex $macro 2] ni {N S FN FS}} {
      set upright_ok 0
    }
  }
  set save_ok 1
  set store_x0 [lindex [span $store 3] 0]
  foreach macro $save {
    lassign $macro name master orient x0 y0 x1 y1
    if {$orient ni {N S FN FS} || $x1 > $store_x0 - 1.0} {
      set save_ok 0
    }
  }
  set save_pins [lsort -unique [lmap macro $save { pin_side [lindex $macro 2] }]]
  if {$save_pins ne {east west}} {
    set save_ok 0
  }
  result [expr {$upright_ok && $save_ok}] macro_orientation \
    "store, Z banks and replay upright: [expr {$upright_ok ? "yes" : "no"}], save area upright west of the store with pins facing each other: [expr {$save_ok ? "yes" : "no"}]"
}

# Frozen macro orientations
# Each pair faces its pins inward, the west macro flipped (FN) and the east one
# upright (N).
set frozen_orientations {
  u_ctx.u_sram_0.u_macro FN u_ctx.u_sram_1.u_macro N
  u_prim_store.u_sram_0.u_macro FN u_prim_store.u_sram_1.u_macro N
  u_hiz.u_bank0.u_sram_0.u_macro FN u_hiz.u_bank0.u_sram_1.u_macro N
  u_hiz.u_bank1.u_sram_0.u_macro FN u_hiz.u_bank1.u_sram_1.u_macro N
  u_hiz.u_bank2.u_sram_0.u_macro FN u_hiz.u_bank2.u_sram_1.u_macro N
  u_hiz.u_bank3.u_sram_0.u_macro FN u_hiz.u_bank3.u_sram_1.u_macro N
  u_quad_out.u_sram_lane0.u_macro FN u_quad_out.u_sram_lane1.u_macro N
  u_quad_out.u_sram_lane2.u_macro FN u_quad_out.u_sram_lane3.u_macro N
}
set turned {}
set found {}
foreach macro $macros {
  lassign $macro name - orient
  dict set found $name $orient
}
dict for {name orient} $frozen_orientations {
  if {![dict exists $found $name]} {
    lappend turned "$name missing"
  } elseif {[dict get $found $name] ne $orient} {
    lappend turned "$name [dict get $found $name], frozen $orient"
  }
}
result [expr {[llength $turned] == 0}] frozen_orientations \
  "[dict size $frozen_orientations] macros held to their frozen orientation, [llength $turned] differ [lindex $turned 0]"

# West port registers beside the save area
# The flow holds them in its region west_ports, the column that starts 2 um
# east of the save area and is 8 um wide. The region must stand there, and
# each register's whole box must lie inside it.
set save_x1 [tcl::mathfunc::max 0 {*}[lmap macro $macros { if {[lindex $macro 1] ne "fakeram_256x128"} continue; lindex $macro 5 }]]
set column_x0 [expr {$save_x1 + 2.0}]
set column_x1 [expr {$column_x0 + 8.0}]

# Read the column from the region
set column {}
foreach item [section $def REGIONS] {
  if {![regexp {^- west_ports ((?:\( -?\d+ -?\d+ \) ?)+)} $item -> points]} continue
  set values [lmap value [regexp -all -inline -- {-?\d+} $points] { expr {double($value) / $dbu} }]
  foreach {x0 y0 x1 y1} $values {
    lappend column [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }
}
set column_ok [expr {[llength $column] == 1 && [same_box [lindex $column 0] [list $column_x0 $core_y0 $column_x1 $core_y1]]}]

# Allow for the global placer's rounding
# Global placement keeps a cell inside its region only to within 2 nm, so a
# box may cross the region's edge by up to 5 nm.
set rounding 0.005
set strays {}
if {[llength $column] == 1} {
  lassign [lindex $column 0] region_x0 region_y0 region_x1 region_y1
  set strays [lmap register $west_registers {
    lassign $register name x0 y0 x1 y1
    if {$x0 >= $region_x0 - $rounding && $x1 <= $region_x1 + $rounding \
        && $y0 >= $region_y0 - $rounding && $y1 <= $region_y1 + $rounding} continue
    format "%s at x %.3f to %.3f, y %.3f to %.3f um" $name $x0 $x1 $y0 $y1
  }]
  set column_text [format "region west_ports %.3f to %.3f um" $region_x0 $region_x1]
  set register_text "[llength $west_registers] registers, [llength $strays] outside [lindex $strays 0]"
} else {
  set column_text [expr {[llength $column] ? "region west_ports of [llength $column] boxes" : "no region west_ports"}]
  set register_text "[llength $west_registers] registers, none tested"
}
result [expr {$column_ok && [llength $west_registers] == 392 && [llength $strays] == 0}] west_port_registers \
  [format "%s, specified %.3f to %.3f um over the core; %s" $column_text $column_x0 $column_x1 $register_text]

# Channels between facing pin edges
# Each pin edge is held to the nearest macro that it faces. Channels between
# side-by-side macros must also lie under a soft placement blockage.
set blockages [lmap item [section $def BLOCKAGES] {
  if {![regexp {PLACEMENT.*SOFT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> x0 y0 x1 y1]} continue
  lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }
}]
set channels {}
foreach macro $macros {
  lassign $macro name - orient x0 y0 x1 y1
  set side [pin_side $orient]
  set nearest ""
  set gap 1e9
  foreach other $macros {
    lassign $other other_name - - ox0 oy0 ox1 oy1
    if {$other_name eq $name} continue
    switch $side {
      east { set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]; set distance [expr {$ox0 - $x1}] }
      west { set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]; set distance [expr {$x0 - $ox1}] }
      north { set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]; set distance [expr {$oy0 - $y1}] }
      south { set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]; set distance [expr {$y0 - $oy1}] }
    }
    if {$overlap > 0 && $distance > -0.001 && $distance < $gap} {
      set nearest $other
      set gap $distance
    }
  }
  if {$nearest eq ""} continue
  lassign $nearest other_name - - ox0 oy0 ox1 oy1
  if {$side eq "east"} {
    set box [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
  } elseif {$side eq "west"} {
    set box [list $ox1 [expr {max($y0, $oy0)}] $x0 [expr {min($y1, $oy1)}]]
  } else {
    set box {}
  }
  dict set channels [lsort [list $name $other_name]] [list $gap $box]
}
set narrow {}
set unblocked {}
dict for {pair channel} $channels {
  lassign $channel gap box
  if {$gap < 8.0} {
    lappend narrow "$pair [format %.2f $gap]"
  }
  if {$box eq ""} continue
  lassign $box cx0 cy0 cx1 cy1
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $cx0 + $track_slack && $bx1 >= $cx1 - $track_slack \
        && $by0 <= $cy0 + $track_slack && $by1 >= $cy1 - $track_slack} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked $pair
  }
}
result [expr {[dict size $channels] > 0 && [llength $narrow] == 0}] channels \
  "[dict size $channels] facing pin edges, [llength $narrow] under 8 um [lindex $narrow 0]"
result [expr {[dict size $channels] > 0 && [llength $unblocked] == 0}] keep_outs \
  "[llength $blockages] soft blockages, [llength $unblocked] channels without one [lindex $unblocked 0]"

# Pins by edge and layer
set edges {}
set wrong {}
set layers_by_edge {}
foreach item [section $def PINS] {
  if {![regexp {^- (\S+) } $item -> name]} continue
  if {[regexp {USE (POWER|GROUND)} $item]} continue
  if {![regexp {LAYER (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $item -> layer x y]} {
    lappend wrong "$name unplaced"
    continue
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {abs($x - $die_x0) < 0.5} {
    set edge west
  } elseif {abs($x - $die_x1) < 0.5} {
    set edge east
  } elseif {abs($y - $die_y1) < 0.5} {
    set edge north
  } else {
    set edge south
  }
  switch -glob -- $name {
    prim_* - attr_in* { set planned west }
    quad_* - ack_* - attr_out* { set planned east }
    default { set planned north }
  }
  if {$edge ne $planned} {
    lappend wrong "$name on the $edge edge"
  }
  if {($edge eq "north" && $layer ne "M5") || ($edge in {west east} && $layer ni {M4 M6})} {
    lappend wrong "$name on $layer"
  }
  dict lappend edges $edge [list $y $x $layer $name]
}
foreach edge {west east} {
  if {![dict exists $edges $edge]} continue
  set previous ""
  foreach pin [lsort -real -index 0 [dict get $edges $edge]] {
    if {[lindex $pin 2] eq $previous} {
      lappend wrong "[lindex $pin 3] on $previous beside a pin on the same layer"
    }
    set previous [lindex $pin 2]
  }
}
set middle [expr {($die_x0 + $die_x1) / 2}]
foreach pin [expr {[dict exists $edges north] ? [dict get $edges north] : {}}] {
  if {[lindex $pin 3] eq "clk" && abs([lindex $pin 1] - $middle) > 1.0} {
    lappend wrong "clk at [lindex $pin 1] um, not at the middle"
  }
}
set south [expr {[dict exists $edges south] ? [llength [dict get $edges south]] : 0}]
set sides_used [expr {[dict exists $edges west] && [dict exists $edges east] && [dict exists $edges north]}]
result [expr {$sides_used && [llength $wrong] == 0}] pins \
  "[join [lmap edge {west east north south} { format "%s %d" $edge [expr {[dict exists $edges $edge] ? [llength [dict get $edges $edge]] : 0}] }] {, }]; [llength $wrong] misplaced [lindex $wrong 0]"
result [expr {$south == 0}] no_south_pins "$south signal pins on the south edge"

# Frozen pin sides
set frozen_counts {west 392 east 403 north 120}
set counts [dict map {edge count} $frozen_counts {
  expr {[dict exists $edges $edge] ? [llength [dict get $edges $edge]] : 0}
}]
result [expr {$counts eq $frozen_counts}] frozen_pin_sides "pins by edge {$counts}, frozen {$frozen_counts}"

# Routing layers
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result [expr {[regexp {^M[1-7]$} $low] && $high eq "M7"}] routing_layers "signals from $low to $high"

# Spare-cell clusters
# Every cluster holds the same cells, among them the kinds that an ECO
# usually needs, and the flow settings give the number of clusters.
set spare_kinds {inv buf nand2 nor2 and2 or2 aoi21 oai21 aoi22 oai22 ao22 xor2 tie dff}
set expected_clusters [expr {[dict exists $settings SPARE_CLUSTERS] ? [dict get $settings SPARE_CLUSTERS] : 0}]
set reference ""
set incomplete {}
set centers {}
dict for {cluster cells} $spare_cells {
  set content [lsort [lmap cell $cells { lrange $cell 0 1 }]]
  if {$reference eq ""} {
    set reference $content
  }
  set kinds [lsort -unique [lmap cell $cells { lindex $cell 0 }]]
  set missing [lmap kind $spare_kinds { if {$kind in $kinds} continue; set kind }]
  if {$content ne $reference || [llength $missing] > 0} {
    lappend incomplete "spare_$cluster [expr {[llength $missing] ? "lacks [join $missing]" : "differs from the first cluster"}]"
  }
  set x0 [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 2 }]]
  set y0 [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 3 }]]
  set x1 [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 4 }]]
  set y1 [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 5 }]]
  if {$x1 - $x0 > 20.0 || $y1 - $y0 > 5.0} {
    lappend incomplete [format "spare_%s spread over %.1f x %.1f um" $cluster [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $cluster]
}
result [expr {$expected_clusters > 0 && [dict size $spare_cells] == $expected_clusters && [llength $incomplete] == 0}] \
  spare_clusters [format "%d clusters of %d cells, SPARE_CLUSTERS %s; %d incomplete %s; %.1f um2, %.2f%% of the other standard cells" \
    [dict size $spare_cells] [llength $reference] [expr {$expected_clusters ? $expected_clusters : "unset"}] \
    [llength $incomplete] [lindex $incomplete 0] $spare_area [expr {100.0 * $spare_area / max($cell_area, 1.0)}]]

# Reach of the clusters
# Every standard cell must have a cluster within 40 um. Cells between two
# macros less than 12 um apart, in a macro channel or in the gap beside the
# save area, may lie 55 um away, since no cluster stands in those rows. So may
# cells within 2 um of a macro's sides and 3 um of its ends, where global
# placement leaves cells that legalization then moves to the macro's edge. The north half, the north edge's pins and each end's port
# registers must have clusters.
set reach_limit 40.0
set narrow_limit 55.0
set narrow_gap 12.0
proc between_macros {x y gap} {
  global macros
  set west 0
  set east 0
  foreach macro $macros {
    lassign $macro - - - x0 y0 x1 y1
    if {$y < $y0 - 3.0 || $y > $y1 + 3.0} continue
    if {$x > $x0 - 2.0 && $x < $x1 + 2.0} {
      return 1
    }
    if {$x1 <= $x && $x - $x1 < $gap} {
      set west 1
    }
    if {$x0 >= $x && $x0 - $x < $gap} {
      set east 1
    }
  }
  expr {$west && $east}
}
set reach 0.0
set farthest ""
set narrow_reach 0.0
set narrow_farthest ""
set narrow_cells 0
foreach cell $standard_cells {
  lassign $cell x y name
  set nearest 1e9
  foreach center $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {[between_macros $x $y $narrow_gap]} {
    incr narrow_cells
    if {$nearest > $narrow_reach} {
      set narrow_reach $nearest
      set narrow_farthest $name
    }
  } elseif {$nearest > $reach} {
    set reach $nearest
    set farthest $name
  }
}
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set north_half [llength [lmap center $centers { if {[lindex $center 1] <= $middle_y} continue; set center }]]
set north_pins [expr {[dict exists $edges north] ? [lmap pin [dict get $edges north] { lindex $pin 1 }] : {}}]
set at_north_pins 0
if {[llength $north_pins] > 0} {
  set north_x0 [tcl::mathfunc::min {*}$north_pins]
  set north_x1 [tcl::mathfunc::max {*}$north_pins]
  foreach center $centers {
    lassign $center x y
    if {$x >= $north_x0 - 6.0 && $x <= $north_x1 + 6.0 && $y >= $core_y1 - 6.0} {
      incr at_north_pins
    }
  }
}
set port_ends {}
foreach item [section $def REGIONS] {
  if {![regexp {^- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> region x0 y0 x1 y1]} continue
  if {![string match *_ports $region]} continue
  set x0 [expr {double($x0) / $dbu}]
  set x1 [expr {double($x1) / $dbu}]
  set inside 0
  foreach center $centers {
    if {[lindex $center 0] >= $x0 - 4.0 && [lindex $center 0] <= $x1 + 4.0} {
      incr inside
    }
  }
  lappend port_ends "$region $inside"
}
set ports_ok [expr {[llength $port_ends] == 2}]
foreach end $port_ends {
  if {[lindex $end 1] == 0} {
    set ports_ok 0
  }
}
result [expr {[llength $centers] > 0 && $reach <= $reach_limit && $narrow_reach <= $narrow_limit \
    && $north_half > 0 && $at_north_pins > 0 && $ports_ok}] spare_reach \
  [format "farthest cell %.1f um from a cluster (%s), limit %.0f um; %d cells between or beside macros, farthest %.1f um (%s), limit %.0f um; %d clusters in the north half, %d at the north pins, by port registers: %s" \
    $reach $farthest $reach_limit $narrow_cells $narrow_reach $narrow_farthest $narrow_limit \
    $north_half $at_north_pins [expr {[llength $port_ends] ? [join $port_ends {, }] : "no port regions"}]]

# Scan flops
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lindex $plain_flops 0]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
