# Phrae-PLP release 2.1: STATUS[11] as a metal-only ECO on the routed release 2.0
name = "phrae_plp-2.1"
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml", "signoff/phrae_plp.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/phrae_plp/synth.v"
def = "build/eco/phrae_plp/final.def"
gds = "build/eco/phrae_plp/final.gds"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in release 2.0's layout, which the ECO keeps; the RTL ties scan_out low"

# Release 2.0's final layout is the start. Only the two spares that build
# the new bit and the status register whose data pin left its tie may
# change their connections. The fix routes on M2 and M3, so every layer
# from V3 up is held. M1 is frozen as well but cannot be listed: the check
# reads a V1 via by its bottom layer, as the DEF names it, so a via that
# lands on a cell's M1 pin counts as an M1 change although the M1 mask is
# unchanged. make eco-masks compares every mask of the two GDS files.

[frozen]
start = "build/phrae_plp/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "netlist"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "spare_19_aoi0",
  "spare_19_and0",
  "u_scheduler.status_words[11]$_DFF_P_",
]
reason = "a metal-only ECO: the used spares leave their ties for the new logic, and the status register's data pin leaves its synthesis tie for the spares' output; the fix routes on M2 and M3 alone"

# ECO targets
# Nothing is added, removed, moved or resized. The fix routes its two new
# nets and adds a branch to each of the four released nets that it reads;
# two ties lose vias, one of them all its wires. Slack in each mode may
# lose at most 2% of the clk period (23.5 ps, the record check's tolerance
# of a slack) in setup and 5 ps in hold against release 2.0's run s08 (func
# and shift SS setup +167.9 and +223.8 ps, FF hold +13.0 ps).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1444

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2003

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0080

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0080

# Hand-off views of the newest release, committed by make eco-views-commit

[[rebuilt]]
committed = "views/phrae_plp.lef"
built = "build/eco/phrae_plp/views/phrae_plp.lef"

[[rebuilt]]
committed = "views/phrae_plp_*.lib"
built = "build/eco/phrae_plp/views/phrae_plp_*.lib"
