# Libraries at both corners, both modes' constraints as four scenes, and the
# database of a stage, for the stages after placement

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
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $fast_libs {
  read_liberty $lib
}

source $flow_dir/scripts/scenes.tcl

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
  read_mode_constraints
  foreach mode $::scene_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::scene_modes 0]
}

proc open_stage {name} {
  read_db $::results/$name.odb
  define_scenes
  set_wire_values
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
  source_timing_hook
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Rising arrival of a clock at a pin, in one scene, in ps: late unless
# early is asked for
proc clock_arrival {pin scene {clock clk} {side late}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [set $side]
}
