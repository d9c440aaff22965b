# Phrae-PLP release 4.3, release 4.2 with its RTL repaired: implementation side of the sign-off configuration
name = "phrae_plp-4.3"
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml", "signoff/phrae_plp.common.toml"]
design = "design.json"

[files]
synth = "build/phrae_plp/synth.v"
def = "build/phrae_plp/final.def"
gds = "build/phrae_plp/final.gds"

# Power at the workload's full-rate window, the peak that sizes the grid

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Faults of the project's own checks, each planted in the copy that its check reads

[[fault]]
name = "views_pin_moved"
build = "python3 tests/cases/views_bad.py pin views views"
command = "make check-views-pins"
says = "FAIL  east pins on the edge, layer and place the rules give"
needs = ["build/phrae_plp/views/phrae_plp.v"]

[[fault]]
name = "views_arc_dropped"
build = "python3 tests/cases/views_bad.py arc views views"
command = "make check-views-timing"
says = "FAIL  slow model has the clocked arcs of every budgeted port"
needs = ["build/phrae_plp/views/phrae_plp.v"]

# make -o keeps the copied netlist from being remade from the layout
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/scan_cut.py build/phrae_plp/final.v 7"
command = "make -o build/phrae_plp/final.v scan-shift"
says = "scan_shift: chain 7: after"
needs = ["build/phrae_plp/final.v"]

[[fault]]
patch = "tests/cases/reset_xcheck_gate_fault.patch"
command = "make reset-xcheck"
says = "XCHECK in reset: clock gate"

# The final layout filled to 54.01% of the core
[[fault]]
name = "utilization_above"
build = "python3 tests/cases/utilization_case.py build/phrae_plp/final.def build/phrae_plp/final.def --percent 54.01"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def --no-scan"
says = "FAIL  utilization 54.01%, at most 54.00%"
needs = ["build/phrae_plp/final.def"]

[[fault]]
name = "floorplan_bad"
build = "cp tests/cases/floorplan_bad.def build/phrae_plp/final.def"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def"
says = "FAIL  parity pair 2: west bank mirrored"
needs = ["build/phrae_plp/final.def"]

# Spare cells: a cluster removed, a spare input left floating, and a spare
# used by a fix that is not on the used list

[[fault]]
name = "spares_cluster_removed"
build = "python3 tests/cases/spares_bad.py build/phrae_plp/final.def build/phrae_plp/spares_case --cluster 63 --floating spare_20_nand0/B --used spare_47_buf0 --replace removed"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def"
says = "FAIL  spare clusters: 73 found, 74 expected"
needs = ["build/phrae_plp/final.def"]

[[fault]]
name = "spares_input_floating"
build = "python3 tests/cases/spares_bad.py build/phrae_plp/final.def build/phrae_plp/spares_case --cluster 63 --floating spare_20_nand0/B --used spare_47_buf0 --replace floating"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def"
says = "FAIL  spare inputs connected"
needs = ["build/phrae_plp/final.def"]

[[fault]]
name = "spares_used_unlisted"
build = "python3 tests/cases/spares_bad.py build/phrae_plp/final.def build/phrae_plp/spares_case --cluster 63 --floating spare_20_nand0/B --used spare_47_buf0 --replace used"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def"
says = "FAIL  used spares equal no used list"
needs = ["build/phrae_plp/final.def"]

# Release targets
# The functional clock closes at 1,000 ps. Hold at FF keeps release 3.0's
# +8.0 ps in each mode. Shift setup at SS keeps 3.0's +200.3 ps less the
# 176 ps by which the test-mode reset bound (one functional period from
# rst_n, read in both modes) moved from 1,176 to 1,000 ps. The cells and
# spares may take 8,290.8 um2: 54% of the 41,700.2 um2 core less the twelve
# macros (14,044.8) and the taps (182.5). Power at the full-rate flush stays
# at or under release 4.1's 83.28 mW, so the clock gates of the armed state
# cost nothing at the peak that sizes the grid. The utilization bound, the
# SLVT share and the spare clusters are held by the project's floorplan
# check; armed power by the logging configuration and the quiet-profile
# check.

[[goal]]
figure = "cell_area_um2"
max = 8290.8

[[goal]]
figure = "power_mw"
max = 83.28

[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0243

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0080

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0080

# Hand-off views, committed by make views-commit

[[rebuilt]]
committed = "views/phrae_plp.lef"
built = "build/phrae_plp/views/phrae_plp.lef"

[[rebuilt]]
committed = "views/phrae_plp_*.lib"
built = "build/phrae_plp/views/phrae_plp_*.lib"
