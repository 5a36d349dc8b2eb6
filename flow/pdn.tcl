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
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.408 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 19.2 -offset 4.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 24.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stack the M5 straps up to M8, and M8 to M9
# M6 and M8 run the same way, so the mesh is reached from M5. pdngen's default
# via arrays break the spacing rules of V6 (45 nm) and V8, so the cuts are spaced.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Upright macros
# Their M4 supply pins run east to west, and the core's M5 straps cross them.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

# Save-area macros on their side
# Their M4 supply pins run north to south, so the core's M6 straps cross them
# through V4 and V5 stacks.
define_pdn_grid -name lying_macros -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid lying_macros -layers {M4 M6}
