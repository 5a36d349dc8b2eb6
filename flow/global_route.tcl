# vrast global routing settings

# Lower the reserve on M2, M4 and M6
# The SRAM obstructions cover M1 to M4, so every bus that crosses a macro climbs
# to M6, the only horizontal signal layer above them, and the macros' channel
# mouths crowd M2 and M4. Over the upright save area about a thousand nets
# cross on M6 alone, so M6 keeps no reserve. The vertical layers keep the
# platform's reserve.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.0

# Keep a slew margin in the repair after global routing
# One scan_en leaf that this repair met by its estimate came out 16 ps over
# the 320 ps limit once extracted. The margin is set here alone, since with it
# at every stage the placement changed and M6 over the save area failed to
# route.
set ::env(SLEW_MARGIN) 10
