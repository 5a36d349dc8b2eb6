# Netlist copy with one port register that ignores reset

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh reset_case.tcl NETLIST CASE OUTPUT"
  exit 2
}
lassign $argv netlist_path case_path output_path

# Read the port of the case
set port ""
set case_file [open $case_path r]
while {[gets $case_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^port (\S+)$} $line -> port]} {
    puts stderr "reset case: $case_path has a line that does not parse: $line"
    exit 1
  }
}
close $case_file
if {$port eq ""} {
  puts stderr "reset case: $case_path names no port"
  exit 1
}

# Split the netlist into statements
puts "reset case: reading $netlist_path"
set netlist_file [open $netlist_path r]
set statements [split [read $netlist_file] ";"]
close $netlist_file

# Find the driver of every net among buffers, inverters and scan flops
array set driver {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*((?:BUF|INV|CKINV|SDFH)\S*)\s+(\S+)\s*\(} $statement -> cell instance]} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
      dict set pins $pin [string trim $net]
    }
    if {[string match SDFH* $cell]} {
      set driver([dict get $pins QN]) [list $index $instance flop [dict get $pins D]]
    } else {
      set driver([dict get $pins Y]) [list $index $instance gate [dict get $pins A]]
    }
  }
  incr index
}

# Walk back from the port through buffers and inverters to its register
set net $port
while {1} {
  if {![info exists driver($net)]} {
    puts stderr "reset case: net $net is not driven by a buffer, inverter or scan flop"
    exit 1
  }
  lassign $driver($net) index instance kind input
  if {$kind eq "flop"} {
    break
  }
  set net $input
}
puts "reset case: $port comes from $instance, whose QN is $net and D is $input"

# Feed the register its own QN in place of its next state
# It then never leaves the unknown value that it starts with.
set statement [lindex $statements $index]
set changed [string map [list ".D($input)" ".D($net)"] $statement]
if {$changed eq $statement} {
  puts stderr "reset case: could not change the D pin of $instance"
  exit 1
}
lset statements $index $changed
set output [open $output_path w]
puts -nonewline $output [join $statements ";"]
close $output
puts "reset case: wrote $output_path with $instance/D on its own QN"
