# Phrae-PLP, flat block: implementation side of the sign-off configuration
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml"]
design = "design.json"

[files]
synth = "build/phrae_plp/synth.v"
def = "build/phrae_plp/final.def"
gds = "build/phrae_plp/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/phrae_plp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phrae_plp.shift.sdc"]

# Ports: drivers and loads, and the budgets the locked limits leave out

[[timing.port]]
name = "eg*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cp*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "delta_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "eg*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "cp*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports are idle in functional mode and get the stream's budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# The tester and the chip's scan routing take 40% of the shift cycle
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "flush_done"
output_ns = [0.0, 0.53]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Power window of the workload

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

# Netlist structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and decoded from apb_paddr[11:2], so the byte offset is not read"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["power_fail"]
to = ["u_power_fail_sync.meta"]
reason = "power_fail is an asynchronous level from the chip's supply monitor, sampled by a two-stage synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.image_request", "u_cdc.image_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.needed"]
reason = "four-phase request and acknowledge of the configuration and status images, and the configuration-needed level, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]", "u_apb_reset.stage[1]"]
reason = "each domain sees the other's reset level through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.image"]
to = ["u_cdc.cfg_arm", "u_cdc.cfg_budget", "u_cdc.cfg_die_mask", "u_cdc.cfg_fields", "u_cdc.cfg_retire", "u_cdc.cfg_start_page"]
reason = "the configuration image is held stable while its request is high, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_image"]
to = ["u_cdc.pstatus_words"]
reason = "the status image is held stable while its request is high, and the APB side loads it on the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset: asynchronous assert, release through its two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "APB reset: asynchronous assert, release through its two-stage reset synchroniser"

# Hand-off views, committed by make views-commit

[[rebuilt]]
committed = "views/phrae_plp.lef"
built = "build/phrae_plp/views/phrae_plp.lef"

[[rebuilt]]
committed = "views/phrae_plp_*.lib"
built = "build/phrae_plp/views/phrae_plp_*.lib"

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
build = "python3 tests/cases/scan_cut.py build/phrae_plp/placed.v 7"
command = "make -o build/phrae_plp/placed.v scan-shift"
says = "scan_shift: chain 7: after"
needs = ["build/phrae_plp/placed.v"]

[[fault]]
patch = "tests/cases/reset_xcheck_gate_fault.patch"
command = "make reset-xcheck"
says = "XCHECK in reset: clock gate"

[[fault]]
name = "floorplan_bad"
build = "cp tests/cases/floorplan_bad.def build/phrae_plp/final.def"
command = "python3 scripts/check_floorplan.py --def build/phrae_plp/final.def"
says = "FAIL  parity pair 2: west bank mirrored"
needs = ["build/phrae_plp/final.def"]
