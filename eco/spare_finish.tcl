# Metal-only ECO, last stage: the spliced layout as the final database,
# netlist and parasitics, with its timing and antenna reports

source [file dirname [info script]]/../flow/scripts/corners.tcl
read_def $::env(ECO_SPLICED_DEF)
define_scenes
source_timing_hook
read_constraints
set block [ord::get_db_block]

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $results/final.v
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_master] $filler_cells] $results/final_pg.v

# Parasitics
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef

# Reports
set prefix $reports/9_final
set antennas [check_antennas -report_file $prefix.antenna.rpt]
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# The new path, into the register whose data pin moved
set handle [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
set endpoints {}
foreach name $changed {
  if {![string match eco_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend endpoints [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -scenes func_slow -to $endpoints -digits 1 -fields {slew cap} \
  > $prefix.eco_setup.rpt
report_checks -path_delay min -scenes func_fast -to $endpoints -digits 1 > $prefix.eco_hold.rpt

# Used spares, and the boxes of the used spares and of the ECO's wiring for
# the record of the DRC draws
set used {}
set handle [open $::env(ECO_BOUND)]
foreach line [split [string trim [read $handle]] \n] {
  if {[regexp {^g\d+ (spare_\S+) } $line -> name]} {
    lappend used $name
  }
}
close $handle
set handle [open $reports/used_spares.txt w]
puts $handle [join [lsort $used] \n]
close $handle
set handle [open $reports/eco_changes.txt w]
foreach name [lsort $used] {
  set box [[$block findInst $name] getBBox]
  puts $handle [format "cell %s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set boxes [open $::env(ECO_NET_BOXES)]
puts -nonewline $handle [read $boxes]
close $boxes
close $handle

set summary [open $prefix.summary.txt w]
puts $summary [timing_figures final]
puts $summary "antenna_violations $antennas"
close $summary
puts [timing_figures final]
puts "antenna violations $antennas"
