# Repair-only output budgets of the ready and valid outputs (ps)
#
# Read into the functional mode alone, by the flow's port repair, after the
# sign-off constraints; sign-off and every other repair keep the
# specification's budgets. Each output's budget is the specification's
# raised by release 1.0's whole setup slack at that port at SS in flat
# sign-off (run s04, at 1176 ps), less the 1176 ps period's lead over the
# functional core period. The raised budget then asks for 1.0's output
# arrival, which does not depend on the period, and any later arrival reads
# as a violation that the repair acts on. The shift mode bounds the same
# ports through the rst_n maximum delay and is not changed.

source [file join [file dirname [info script]] ../constraints/phrae_plp.period.tcl]
set core [at_mean_arrival clk]
set period_lead [expr {1176 - $core_period}]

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
  set_output_delay {*}$core -max [expr {$budget + $slack - $period_lead}] [get_ports $port]
}
