# Phrae-PLP release 1.1: the flush end-cause ECO on the routed release 1.0
name = "phrae_plp-eco"
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml", "signoff/phrae_plp.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/phrae_plp/eco.v"
def = "build/eco/phrae_plp/final.def"
gds = "build/eco/phrae_plp/final.gds"

# Scan
# The ECO netlist comes from the released layout, so it holds the chains

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains were stitched in the release's layout and the ECO stitches its flops into them; the RTL ties scan_out low"

# The released layout is the start

[frozen]
start = "build/phrae_plp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_scheduler.status_words[8]$_DFF_P__6613",
  "u_scheduler.status_words[9]$_DFF_P__6533",
  "u_scheduler.status_words[10]$_DFF_P__6607",
  "u_scheduler.end_cause*",
  "u_scheduler.precheck_no_*",
]
reason = "a functional ECO keeps the release's pins, outline, placement and clock tree; the three tie cells that held STATUS[10:8] at zero are removed, and the five new flops join the clock tree's leaves"

# ECO targets
# Nothing released moves or changes size. The patch adds its 276 cone
# cells, 5 flops, 3 scan-chain inverters and 1 hold delay cell, and removes
# the 3 tie cells. Slack in each mode may lose at most 2% of the clock
# period in setup (the record check's tolerance of a slack, 23.5 ps) and
# 5 ps in hold, against release 1.0's run s04 (func and shift SS setup
# +134.4 and +182.1 ps, FF hold +13.3 ps).

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 285

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1109

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.1586

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0083

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0083

# Hand-off views, committed by make eco-views-commit

[[rebuilt]]
committed = "views/phrae_plp.lef"
built = "build/eco/phrae_plp/views/phrae_plp.lef"

[[rebuilt]]
committed = "views/phrae_plp_*.lib"
built = "build/eco/phrae_plp/views/phrae_plp_*.lib"
