# Phrae-PLP peak power: the full-rate flush with all four egress ports busy, on the final netlist
name = "phrae_plp-$release-peak"
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml", "signoff/phrae_plp.common.toml"]

# Power takes its workload from the design's own bench, never from an
# extra one, so this description is the project's with the peak bench as
# its bench (make peak-power writes it)
design = "build/peak/design.json"

[vars]
release = "4.3"

[files]
synth = "build/phrae_plp/synth.v"
def = "build/phrae_plp/final.def"
gds = "build/phrae_plp/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# The workload case with the last three beats of data pages 29, 31 and 32
# held on their ports while the next data page streams on another port: two
# data pages, a parity page and a map page on the four ports
[power]
workload = "test=peak"
from_ns = "peak4_start_ns"
to_ns = "peak4_end_ns"
