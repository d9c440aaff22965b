# Phrae-PLP: the sign-off settings that release 1.0 and its ECO share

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
from = ["u_cdc.image_request", "u_cdc.image_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.needed", "u_cdc.down"]
reason = "four-phase request and acknowledge of the configuration and status images, and the configuration-needed and core-reset levels, which stay high until the APB side has answered them, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage[1]"]
reason = "the core sees the APB reset level through a two-stage synchroniser, and a core reset reaches the APB side only as the configuration-needed and core-reset levels"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.image"]
to = ["u_cdc.cfg_arm", "u_cdc.cfg_budget", "u_cdc.cfg_die_mask", "u_cdc.cfg_fields", "u_cdc.cfg_retire", "u_cdc.cfg_start_page", "u_cdc.needed"]
reason = "the configuration image, with its bit that answers configuration needed, is held stable while its request is high, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_image"]
to = ["u_cdc.pstatus_words"]
reason = "the status image is held stable while its request is high, also through a core reset, and the APB side loads it on the synchronised request"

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
