# vrast clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire values are well above those of M5, where the
# tree's trunks run.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock net
# Each macro is clocked through a gate of its own. The tree builder would
# balance the gate with the registers, and the gate then clocks the macro well
# after them. The gates join the register tree after it is built.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no connected clk pin"
  }
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock tree: the clk pin of [$inst getName] is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL"} {
    error "clock tree: the clock gate [$gate getName] has no clock"
  }
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "clock tree: [llength $::sram_clock_gates] SRAM clock gates taken off the clock net"
