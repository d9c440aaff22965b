# Hand-off views of the final layout, one step and one corner a session

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set step $::env(VIEW_STEP)
set views $results/views
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# A view's first line names the make target and this script, in place of the
# writer's own
proc stamp_view {path header} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[string match "*generated-by*" [lindex [split [string range $text 0 200] \n] 0]]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
  }
  set file [open $path w]
  puts -nonewline $file "$header\n$text"
  close $file
}

# Abstract, netlist and layout
if {$step eq "abstract"} {
  set_thread_count $::env(THREADS)
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $views/phrae_plp.lef
  stamp_view $views/phrae_plp.lef \
    "# Phrae-PLP LEF abstract, written by make views (flow/scripts/views.tcl) from the routed layout"
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $views/phrae_plp.v
  file copy -force $results/final.gds $views/phrae_plp.gds
  exit
}

# Constraints of one mode as the top applies them, with the port budgets
# resolved against the block's registers at the slow corner
if {$step eq "constraints"} {
  set_thread_count $::env(THREADS)
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $results/final.odb
  read_spef $views/phrae_plp_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $views/phrae_plp_slow.spef
  set sdc $views/phrae_plp_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc
  stamp_view $sdc "# Phrae-PLP constraints of the $::env(VIEW_MODE) mode, written by make views\
    (flow/scripts/views.tcl) from the routed layout"
  exit
}

set corner $::env(VIEW_CORNER)
set spef $views/phrae_plp_$corner.spef

# Parasitics of one corner
# The router's own extraction read 9% more wire capacitance than sign-off's
# on this layout, and models built on it missed flat timing by up to 12 ps.
# OpenROAD therefore extracts from the DEF here, with the kit's rules and via
# resistances, as sign-off does.
if {$step eq "parasitics"} {
  read_def $results/final.def

  set tech [ord::get_db_tech]
  set file [open $rc_script]
  foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file

  # The kit's rules hold a single model, which sign-off takes at every
  # corner, so the three corners get the same wires. Rules with minimum and
  # maximum models would give slow the maximum and fast the minimum here.
  set file [open $rcx_rules]
  set models [regexp -all -line {^DensityModel\s} [read $file]]
  close $file
  if {$models != 1} {
    error "$rcx_rules holds $models models: map the corners to them in views.tcl"
  }
  define_process_corner -ext_model_index [dict get {slow 0 typical 0 fast 0} $corner] $corner
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
}

# Timing model of one corner, from that corner's parasitics
set_thread_count $::env(THREADS)

# Sign-off times the inputs of a gate one at a time, also where two of them
# share a net. The router by default has such inputs switch together, which
# put the models up to 11 ps off flat timing, so the file that PNR_MODEL_HOOK
# names sets it to time them as sign-off does.
source $::env(PNR_MODEL_HOOK)

foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $spef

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

# Loads that the SDC sets are timed right only once the wires are read again
read_spef $spef

# Port budgets count from the register nearest the mean clock arrival. The
# model's arcs start at the clock pins, so its header gives the top that
# register's arrival, early and late.
set arrivals {}
foreach clock {clk pclk} {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  with_output_to_variable text [list report_arrival -digits 1 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $reference]"
  }
  lappend arrivals "$clock $early $late"
}

set model $views/phrae_plp_$corner.lib
write_timing_model -library_name phrae_plp_$corner -cell_name phrae_plp $model
stamp_view $model "/* Phrae-PLP timing model at the $corner corner, written by make views\
  (flow/scripts/views.tcl) from the routed layout. Reference clock arrival in ps,\
  early and late: [join $arrivals {, }] */"
