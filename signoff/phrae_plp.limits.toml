# Phrae-PLP, flat block in ASAP7: the specification's limits.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup binds at SS and hold is checked at FF too.

kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this ceiling is twice that, because synthesis settings alone move the count by half.
cells = 96000

[limits]
# The specification holds static drop to 3% per rail at 1.25 times peak power.
# Drop is linear in current, so at the workload's own power the same limit is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signal layers are M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

[power]
# SRAM power is assumed, each macro accessed every cycle.
macro_mw.fakeram_256x128 = 2.6
macro_mw.fakeram_256x64 = 1.5

# Clocks: functional mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Clocks: scan shift

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode; each interface has the same budget in both directions

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "delta_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "cp*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained run: one beat per cycle, parity included, and six cycles from the west edge to an east port

[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# Outline at 54% utilization with the SRAMs, set at RTL freeze: die 292.464 x 149.04 um (43,588.8 um2), about 2:1
[[goal]]
figure = "die_area_um2"
max = 43600
