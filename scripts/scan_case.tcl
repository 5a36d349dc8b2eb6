# Bad chain file for the scan shift testbench

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scan_case.tcl CHAINS CASE OUTPUT"
  exit 2
}
lassign $argv chain_path case_path output_path

# Read the edits of the case
set swaps {}
set drops {}
set case_file [open $case_path r]
while {[gets $case_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^swap ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> chain_a position_a chain_b position_b]} {
    lappend swaps [list $chain_a,$position_a $chain_b,$position_b]
  } elseif {[regexp {^drop ([0-9]+) ([0-9]+)$} $line -> chain position]} {
    lappend drops $chain,$position
  } else {
    puts stderr "scan case: $case_path has a line that does not parse: $line"
    exit 1
  }
}
close $case_file

# Read the chain file
set lines {}
array set flop_at {}
set chain_file [open $chain_path r]
while {[gets $chain_file line] >= 0} {
  lappend lines $line
  if {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    set flop_at($chain,$position) $name
  }
}
close $chain_file

# Swap the flops of two places
foreach swap $swaps {
  lassign $swap place_a place_b
  foreach place [list $place_a $place_b] {
    if {![info exists flop_at($place)]} {
      puts stderr "scan case: the chain file has no flop at chain,position $place"
      exit 1
    }
  }
  set name_a $flop_at($place_a)
  set flop_at($place_a) $flop_at($place_b)
  set flop_at($place_b) $name_a
  puts "scan case: swapped $flop_at($place_b) (chain,position $place_a) and $flop_at($place_a) ($place_b)"
}

# Write the edited chain file
set dropped 0
set output [open $output_path w]
foreach line $lines {
  if {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    if {"$chain,$position" in $drops} {
      puts "scan case: left out $name (chain $chain, position $position)"
      incr dropped
      continue
    }
    set line "$chain $position $flop_at($chain,$position)"
  }
  puts $output $line
}
close $output
if {$dropped != [llength $drops]} {
  puts stderr "scan case: left out $dropped of [llength $drops] flops"
  exit 1
}
puts "scan case: wrote $output_path"
