# SLVT share of the standard cells

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts "usage: tclsh scripts/slvt_share.tcl NETLIST.v|PLACED.def \[LIMIT_PERCENT\]"
  exit 2
}
lassign $argv design_file limit
if {$limit eq ""} {
  set limit 32
}

set channel [open $design_file]
set text [read $channel]
close $channel

# Collect the masters of all instances
# A DEF lists them as "- name master", a netlist as "master name (".
if {[string match *.def $design_file]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts "FAIL slvt: no COMPONENTS in $design_file"
    exit 1
  }
  set instances [lmap {-> name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} [string range $text $start $end]] { list $name $master }]
} else {
  set instances [lmap {-> master name} [regexp -all -inline {\n\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(} $text] { list $name $master }]
}

# Count the standard cells by threshold voltage
# Taps, fill and decap are physical only, the SRAMs are macros, and the
# spare cells are counted apart.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set other 0
set spares 0
foreach instance $instances {
  lassign $instance name master
  if {[string match spare_* $name]} {
    incr spares
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    incr other
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "slvt: $design_file"
puts [format "slvt: %d standard cells (LVT %d, RVT %d, SLVT %d); %d spare cells, %d physical-only and %d other instances left out" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $spares $physical $other]
if {$cells == 0} {
  puts "FAIL slvt: no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "FAIL slvt: %.1f%% of the standard cells are SLVT, over %s%%" $share $limit]
  exit 1
}
puts [format "PASS slvt: %.1f%% of the standard cells are SLVT, at most %s%%" $share $limit]
