# Libraries, settings and constraints shared by the stages up to placement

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

# Both modes as four scenes, their floors and reports
source $flow_dir/scripts/scenes.tcl

proc read_constraints {} {
  read_mode_constraints
}

proc set_wire_values {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

proc open_stage {name} {
  read_db $::results/$name.odb
  define_scenes
  read_constraints
  source_timing_hook
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
