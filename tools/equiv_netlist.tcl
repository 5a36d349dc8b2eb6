# Placed netlist for the equivalence check

read_db $::env(STAGE_ODB)

# Remove the scan outputs
# The reference drops them too, since the chains are not in the RTL.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without the physical cells
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "equiv: wrote $::env(NETLIST)"
