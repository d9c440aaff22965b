# Phrae-PLP constraints shared by both modes, sourced after the clocks (ps, fF)

source [file join [file dirname [info script]] phrae_plp.period.tcl]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
# of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
# The neighbours launch every port from a register through a port buffer of
# their own, about a BUFx4 in ASAP7. The clocks come from leaves of the
# top's tree, which are BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# West and north outputs reach a port buffer of the buffer manager or the
# controller about 25 um away (0.17 fF/um of route plus 0.5 fF of pin). The
# channel controllers sit across a routing channel, about 50 um from the
# east edge.
set_load 5 [all_outputs]
set_load 10 [get_ports {eg*_data* eg*_valid eg*_last eg*_die* eg*_page* eg*_kind* cp*_ready}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Write-buffer stream, west
set_input_delay {*}$core -max 530 [get_ports {wb_tdata* wb_tvalid wb_tlast wb_tuser* wb_end}]
set_input_delay {*}$core -min 0 [get_ports {wb_tdata* wb_tvalid wb_tlast wb_tuser* wb_end}]
set_output_delay {*}$core -max 530 [get_ports wb_tready]
set_output_delay {*}$core -min 0 [get_ports wb_tready]

# Map-delta port, west
set_input_delay {*}$core -max 470 [get_ports {delta_data* delta_valid}]
set_input_delay {*}$core -min 0 [get_ports {delta_data* delta_valid}]
set_output_delay {*}$core -max 470 [get_ports delta_ready]
set_output_delay {*}$core -min 0 [get_ports delta_ready]

# Egress ports, east
set_input_delay {*}$core -max 590 [get_ports eg*_ready]
set_input_delay {*}$core -min 0 [get_ports eg*_ready]
set_output_delay {*}$core -max 590 [get_ports {eg*_data* eg*_valid eg*_last eg*_die* eg*_page* eg*_kind*}]
set_output_delay {*}$core -min 0 [get_ports {eg*_data* eg*_valid eg*_last eg*_die* eg*_page* eg*_kind*}]

# Completion ports, east
set_input_delay {*}$core -max 530 [get_ports {cp*_valid cp*_die* cp*_status*}]
set_input_delay {*}$core -min 0 [get_ports {cp*_valid cp*_die* cp*_status*}]
set_output_delay {*}$core -max 530 [get_ports cp*_ready]
set_output_delay {*}$core -min 0 [get_ports cp*_ready]

# Flush status, north
set_output_delay {*}$core -max 530 [get_ports flush_done]
set_output_delay {*}$core -min 0 [get_ports flush_done]

# APB slave, north
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Asynchronous inputs
# A zero delay on a clock gives each of these pins a start for the timer,
# so that a synchroniser fed by nothing else is not left unconstrained. The
# bounds below then replace the clock relationship.
set_input_delay 0 -clock clk [get_ports {power_fail rst_n scan_en}]
set_input_delay 0 -clock pclk [get_ports presetn]

# power_fail and rst_n meet their synchronisers and, in test mode, rst_n is
# the synchronous reset of every core register. The bound keeps each wire
# within one functional core period, in shift mode too, where the 10 ns
# test clock would hide a slow reset tree. Hold is not checked because no
# receiver samples them against a known edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {power_fail rst_n}]
set_false_path -hold -from [get_ports {power_fail rst_n}]

# presetn plays the same part in the APB domain, so it gets one APB period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan_en is held by the tester and stays low in functional operation. It
# reaches every scan flop, so it is bounded like the resets instead of being
# timed against one clock. It changes only between test phases, which run
# on the 10 ns test clock, so half a test period bounds it. test_mode needs
# no bound, since each mode holds it by case analysis.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Ready and valid outputs
# The top ANDs these outputs with the raw reset pin, so they fall as soon as
# the reset does, through gates only. The timer takes the output delay off a
# bound to a port, which leaves the rest of one functional core period
# inside the block.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {wb_tready delta_ready cp*_ready eg*_valid}]

# The same holds for apb_pready and presetn over one APB period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]

# Clock-domain crossings
# Every path between clk and pclk ends at a register of plp_cdc: the first
# stage of a synchroniser, or a register that takes an image held stable
# by its handshake. Such paths are found by the capturing register's name
# and bounded to one functional core period, well inside the two receiving
# cycles of the handshake. A crossing outside plp_cdc is then left timed as
# a synchronous path and fails, which is what we want to see.
proc crossing_ends {clock} {
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {u_cdc[./]*} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}

# APB to core: configuration request and image, APB reset level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [crossing_ends clk]
set_false_path -hold -from [get_clocks pclk] -to [crossing_ends clk]

# Core to APB: acknowledge, status request and image, configuration needed
# and core reset levels
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [crossing_ends pclk]
set_false_path -hold -from [get_clocks clk] -to [crossing_ends pclk]
