# Libraries, settings and constraints shared by every stage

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

# Read the constraints and keep every query that matched nothing and
# every exception with an empty list. The commands are wrapped only while
# the file is read, so calls made inside the timer's own procedures are
# not counted.
proc read_constraints {} {
  set ::unmatched_names {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
  foreach command [concat $queries $exceptions] {
    rename ::$command ::flow_$command
  }
  foreach query $queries {
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_names "QUERY $args"
      }
      return $found
    }]
  }
  foreach exception $exceptions {
    proc ::$exception {args} [string map [list EXCEPTION $exception] {
      foreach option {-from -to -through -rise_from -fall_from -rise_to -fall_to} {
        set at [lsearch -exact $args $option]
        if {$at >= 0 && [llength [lindex $args $at+1]] == 0} {
          lappend ::unmatched_names "EXCEPTION with an empty $option list"
        }
      }
      ::flow_EXCEPTION {*}$args
    }]
  }
  set status [catch {read_sdc $::env(SDC)} message]
  foreach command [concat $queries $exceptions] {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$status} {
    error $message
  }
  foreach name $::unmatched_names {
    puts "constraint matches nothing: $name"
  }
}

proc set_wire_values {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

proc open_stage {name} {
  read_db $::results/$name.odb
  read_constraints
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
