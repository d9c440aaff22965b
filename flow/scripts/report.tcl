# Placement reports: timing of the four scenes, the ports, the endpoints that
# shift mode adds, area, threshold voltage mix and a routing estimate

set block [ord::get_db_block]
set prefix $reports/5_place

report_checks -path_delay max -scenes func_slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay max -scenes func_slow -sort_by_slack -format end -group_path_count 200 -digits 1 > $prefix.endpoints.rpt
set handle [open $prefix.ports.txt w]
puts $handle [port_slacks]
close $handle
lassign [shift_endpoints $prefix.shift_endpoints.rpt] shift_added reset_added
puts "endpoints that the shift scenes add: $shift_added; reached from the reset pins in shift mode alone: $reset_added"
report_design_area > $prefix.area.rpt

# Utilization as sign-off counts it: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr standard
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

# Routing estimate on the placed cells; the routes are not kept
set congestion $prefix.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow 0
set congested 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:\s*(\d+)} [read $handle]] {
    incr overflow $count
    incr congested
  }
  close $handle
}

set figures [join [list \
  [format "wns_ps %.1f" [sta::worst_slack -max -scene func_slow]] \
  [format "tns_ps %.1f" [sta::total_negative_slack -max -scene func_slow]] \
  [format "shift_wns_ps %.1f" [sta::worst_slack -max -scene shift_slow]] \
  [format "utilization_pct %.1f" [expr {100 * $used / $core_area}]] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / $standard}]] \
  "standard_cells $standard" \
  "congested_gcells $congested" \
  "overflow_tracks $overflow"] \n]
set summary [open $prefix.summary.txt w]
puts $summary $figures
close $summary
puts $figures

# Scenes against their floors; hold is not checked on ideal clocks
scene_report place $prefix 0
