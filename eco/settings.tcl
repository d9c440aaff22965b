# ECO settings

# Metal-only fixes
# The changed nets are routed from M2 up to each of these layers in turn,
# and the first that routes clean is kept
set eco_top_layers {M3 M4 M5 M6 M7}
