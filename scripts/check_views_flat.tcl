# The block alone, flat, at one corner: worst slack from or to the ports
# named, from the views' netlist, parasitics and resolved constraints (which
# hold the block's derates)

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set views $::env(CHECK_FLAT_VIEWS)
set work $::env(CHECK_WORK)
set corner $::env(CHECK_CORNER)

foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $views/phrae_plp.v
link_design phrae_plp
read_spef $views/phrae_plp_$corner.spef
read_sdc $views/phrae_plp_func.sdc
set_propagated_clock [all_clocks]

# Sign-off counts a budget from the reference's arrival with no
# reconvergence credit
set ::sta_crpr_enabled 0

proc worst_slack {port side} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set table [open $work/flat_$corner.tsv w]
foreach port $::env(CHECK_PORTS) {
  puts $table "$port\t[worst_slack $port max]\t[worst_slack $port min]"
}
close $table
