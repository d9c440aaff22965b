# ECO settings, by stage

# Scan: the chains of one clock may differ by this many flops
set chain_spread_max 2
set scan_inverter INVx2_ASAP7_75t_L

# Repair on the routed database (ps), as the release's own ECO stage
set eco_patch_setup_margin 10
set eco_patch_hold_margin 8

# Chain choice: the nearest chains looked at for each new flop, and the wire
# that one chain inverter is worth
set scan_choices 4
set inverter_penalty_um 40

# Hold repair of the patch's own paths: the delay cell, and at most this
# many cells in front of one endpoint
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_hold_rounds 4
