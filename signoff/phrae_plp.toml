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
