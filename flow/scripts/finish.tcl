# Fill, the final database and DEF, netlist, parasitics and reports

source [file dirname [info script]]/corners.tcl
source $flow_dir/scripts/port_gate.tcl
open_stage 8_eco
set block [ord::get_db_block]

# Fill
# Every gap in the rows gets a filler, and the taps stay where they are
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches from the block it works on
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $results/final.v
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_master] $filler_cells] $results/final_pg.v

# Parasitics
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef

# Port budgets count from the register nearest the mean clock arrival, which
# is chosen when the constraints are read, so they are read on these wires
read_constraints

# Reports
set prefix $reports/9_final
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_clock_skew -setup > $prefix.skew.rpt
report_clock_skew -hold >> $prefix.skew.rpt
report_design_area > $prefix.area.rpt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set standard 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    incr fillers
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr standard
  }
}

set summary [open $prefix.summary.txt w]
puts $summary [timing_figures final]
puts $summary [format "port %s" [join [split [port_slacks] \n] "\nport "]]
puts $summary [format "utilization_pct %.1f" [expr {100 * $used / $core_area}]]
puts $summary "standard_cells $standard"
puts $summary "filler_cells $fillers"
close $summary
