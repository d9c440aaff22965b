# Libraries at both corners and the database of a stage, for the stages after placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

proc set_wire_values {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Port delays follow the built tree: the SDC looks for this flag and then
# counts each port budget from the mean register arrival.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc open_stage {name} {
  read_db $::results/$name.odb
  set_wire_values
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Late rising arrival of a clock at a pin, at one corner, in ps
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Slack figures of both corners, for the log and the stage summary
proc timing_figures {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return [join $lines \n]
}
