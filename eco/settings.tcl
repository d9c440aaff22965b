# ECO settings

# Metal-only fixes
# The changed nets are routed from M2 up to each of these layers in turn,
# and the first that routes clean is kept
set eco_top_layers {M3 M4 M5 M6 M7}

# A new via onto a tap must keep this far from the tap's released vias
# (um), the V1 cut spacing of the technology LEF
set tap_cut_gap 0.018
