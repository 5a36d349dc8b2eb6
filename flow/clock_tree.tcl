# vrast clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire values are well above those of M5, where the
# tree's trunks run.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
