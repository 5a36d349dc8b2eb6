# vrast power grid

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, sparse M5 and M6 straps tie them up to
# the M8 and M9 mesh, whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails and straps
# The M6 pairs start 2.4 um into the core, so the rows at the north edge lie
# within about 4 um of a pair, as those at the south edge do. Each M8 strap
# lies in the gap between two M6 pairs, because pdngen leaves out a via stack
# that would pass a strap of the other net.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.312 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.374
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 3.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.266
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 3.0

# Connect the rails to the M5 and M6 straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Climb from the M6 straps through M7 and M8 to M9
# Stacks from M5 to M8 would leave M6 pads across the gaps between the M6
# straps, where the long east-west buses run, so the mesh is reached from M6.
# Narrow M7 straps under the M9 straps carry the climb, because a direct stack
# from M6 to M9 leaves M7 pads as wide as an M9 strap (rule M7.W.2, 640 nm).
# pdngen's default via arrays break the spacing rules of V6 (45 nm) and V8, so
# the cuts are spaced.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Upright macros
# Their M4 supply pins run east to west, and the core's M5 straps cross them.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid upright_macros -layers {M4 M5}
