# vrast final report settings

# Give M8 and M9 a resistance
# The platform leaves the power-only layers without one, which stops the drop
# analysis. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
