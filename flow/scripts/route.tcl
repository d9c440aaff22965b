# Global route, repair on the four scenes, antenna repair and detailed route

source [file dirname [info script]]/corners.tcl
source $flow_dir/scripts/port_gate.tcl
open_stage 6_cts
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global route
set congestion $reports/7_route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
read_constraints
puts [timing_figures global_route]
endpoint_classes global_route $reports/7_global_unrepaired.classes.txt

# Repair on the global routes, then route the touched nets again
global_route -start_incremental
sync_clock_tap $sync_clock_lead $sync_clock_lead_max
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
puts "ports before their repair:\n[port_slacks]"
repair_ports $port_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set handle [open $reports/7_global.ports.txt w]
puts $handle [port_slacks]
close $handle
set global_figures [scene_report global_route_repaired $reports/7_global]

# Antennas
set antenna_count [check_antennas -report_file $reports/7_route.antenna_global.rpt]
puts "antenna violations after global route: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  check_antennas
}

# Detailed route
detailed_route \
  -output_drc $reports/7_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antenna_final [check_antennas -report_file $reports/7_route.antenna.rpt]

save_stage 7_route

# Timing on extracted wires
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
read_constraints
set handle [open $reports/7_route.ports.txt w]
puts $handle [port_slacks]
puts $handle [format "synchroniser lead %.1f ps" [sync_clock_lead]]
close $handle
# Nothing is repaired here after detailed routing, so a hold miss that the
# extracted wires bring is left to the ECO stage, which repairs on them and
# must meet every floor
set routed_figures [scene_report route $reports/7_route 1 1]

set summary [open $reports/7_route.summary.txt w]
puts $summary $global_figures
puts $summary $routed_figures
puts $summary "antenna_violations $antenna_final"
set congested 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set congested [regexp -all {congestion:\s*\d+} [read $handle]]
  close $handle
}
puts $summary "congested_gcells $congested"
close $summary
report_checks -path_delay max -scenes func_slow -group_path_count 10 -digits 1 > $reports/7_route.setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $reports/7_route.hold.rpt
