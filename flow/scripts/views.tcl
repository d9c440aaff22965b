# Hand-off views of the final layout at one corner, each corner in a session of its own

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/final.odb

# Abstract, netlist, parasitics and layout, in a session of their own
if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views/phrae_plp.lef
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $views/phrae_plp.v
  file copy -force $results/final.spef $views/phrae_plp.spef
  file copy -force $results/final.gds $views/phrae_plp.gds
  exit
}

# The SDC is read without its driving cells. A timing model would count
# the clock port's driver into every arc, about 25 ps, and hide hold
# misses at the top.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name phrae_plp_$corner -cell_name phrae_plp $views/phrae_plp_$corner.lib

