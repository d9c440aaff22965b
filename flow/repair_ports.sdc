# Repair-only output budgets of the ready and valid outputs (ps)
#
# Read into the functional mode alone, by the flow's port repair, after the
# sign-off constraints; sign-off and every other repair keep the
# specification's budgets. Each output's budget is the specification's
# raised by release 1.0's whole setup slack at that port at SS in flat
# sign-off (run s04), so that any shortfall against 1.0 reads as a
# violation and the repair acts on it. The shift mode bounds the same
# ports through the rst_n maximum delay and is not changed.

set core [at_mean_arrival clk]

# Specification's budget, release 1.0's slack
foreach {port budget slack} {
  wb_tready   530 291.5
  delta_ready 470 295.8
  cp0_ready   530 318.0
  cp1_ready   530 331.4
  cp2_ready   530 373.3
  cp3_ready   530 363.6
  eg0_valid   590 290.7
  eg1_valid   590 297.9
  eg2_valid   590 303.8
  eg3_valid   590 290.0
} {
  set_output_delay {*}$core -max [expr {$budget + $slack}] [get_ports $port]
}
