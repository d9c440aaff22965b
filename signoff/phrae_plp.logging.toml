# Phrae-PLP armed power in the logging profile: the locked logfull run's armed window on the final netlist
name = "phrae_plp-$release-logging"
include = ["signoff/phrae_plp.limits.toml", "signoff/phrae_plp.sources.toml", "signoff/phrae_plp.common.toml"]
design = "design.json"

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

# Armed from 153.5 ns, power_fail rises at 6,714.5 ns (clk at 1,000 ps)
[power]
workload = "test=logfull"
from_ns = 200
to_ns = 6700

# Standard-cell power in this window at most half of release 4.1's 12.111
# mW (run r09: clock 4.114, registers 7.514, combinational 0.483), which is
# what clock gating of the armed state must recover. Sign-off's three
# groups hold the cells' leakage too; the macros are apart.
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 6.055
