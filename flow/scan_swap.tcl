# vrast scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# drive and the same inverted output.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    lappend flops [list $inst SDFHx${drive}_$suffix]
  }
}
puts "scan: [llength $flops] flops to swap"

# Replace each flop by its scan twin under the same name
# Each scan input is tied to scan_en until the chains are stitched after
# placement, so no functional net gains a reader. With scan_en at 0 the
# function is unchanged.
foreach entry $flops {
  lassign $entry flop scan_name
  set name [$flop getName]
  set orient [$flop getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $flop

  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no master $scan_name"
  }
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orient
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan: $left flops are still plain"
}
puts "scan: every flop is a scan flop"
