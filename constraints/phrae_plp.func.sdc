# Phrae-PLP, functional mode (ps, fF)

# Clocks
source [file join [file dirname [info script]] phrae_plp.period.tcl]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Functional operation holds test mode low, so both resets pass through
# their synchronisers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] phrae_plp.common.tcl]

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on pclk. In this mode scan_en is
# free, so the shift paths are timed at full speed and get their hold
# repair, and the end flops of each chain stay near the north pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 530 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 530 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
