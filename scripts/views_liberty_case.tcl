# Bad timing model for the Liberty check

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh views_liberty_case.tcl CASE MODEL OUTPUT"
  exit 2
}
lassign $argv case_path model_path output_path

# Read the edit of the case
set case [dict create]
set case_file [open $case_path r]
while {[gets $case_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(corner|pin|timing_type|group|scale) (\S+)$} $line -> key value]} {
    puts stderr "liberty case: $case_path has a line that does not parse: $line"
    exit 1
  }
  dict set case $key $value
}
close $case_file
foreach key {corner pin timing_type group scale} {
  if {![dict exists $case $key]} {
    puts stderr "liberty case: $case_path names no $key"
    exit 1
  }
}
set scale [dict get $case scale]

# Read the model and check its corner
set model [open $model_path r]
set lines [split [read $model] \n]
close $model
if {![regexp -line "^library \\(vrast_[dict get $case corner]\\)" [join [lrange $lines 0 5] \n]]} {
  puts stderr "liberty case: $model_path is not the model of the corner [dict get $case corner]"
  exit 1
}

# Find the pin's timing groups
# A group with an sdf_cond holds the early delays, one without the late ones.
set in_pin 0
set groups {}
set depth 0
set start 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp "^\\s*pin\\(\"[dict get $case pin]\"\\)" $line]} {
    set in_pin 1
    set pin_depth $depth
  }
  if {$in_pin && [regexp {^\s*timing\(\)} $line]} {
    set start $index
    set type ""
    set early 0
  }
  if {$in_pin && [regexp {^\s*timing_type : (\S+);} $line -> type]} {}
  if {$in_pin && [regexp {^\s*sdf_cond :} $line]} {
    set early 1
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$in_pin && $start && $depth == $pin_depth + 1 && [regexp {^\s*\}} $line]} {
    lappend groups [list $start $index $type [expr {$early ? "early" : "late"}]]
    set start 0
  }
  if {$in_pin && $depth == $pin_depth} {
    break
  }
}

# Scale the delay tables of the chosen group
set scaled 0
foreach group $groups {
  lassign $group first last type kind
  if {$type ne [dict get $case timing_type] || $kind ne [dict get $case group]} continue
  set in_table 0
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
      set in_table 0
    } elseif {$in_table && [regexp {"([^"]*)"} $line -> numbers]} {
      set values [lmap value [split $numbers ,] { format %.2f [expr {$value * $scale}] }]
      incr scaled [llength $values]
      lset lines $index [string map [list $numbers [join $values ,]] $line]
    }
  }
}
if {!$scaled} {
  puts stderr "liberty case: no [dict get $case group] [dict get $case timing_type] group on pin [dict get $case pin]"
  exit 1
}

# Write the bad model
set output [open $output_path w]
puts -nonewline $output [join $lines \n]
close $output
puts "liberty case: scaled $scaled delays of the [dict get $case group] [dict get $case timing_type] arc of [dict get $case pin] by $scale"
