# Both modes as four scenes, their floors and per-scene reports

# Each mode reads its sign-off constraints unchanged. Setup binds at SS and
# hold at FF; functional mode leaves scan_en free, so it has the scan hops,
# and the shift scenes add the test-mode paths from rst_n and presetn.
set scene_modes {func shift}
set mode_sdc(func) $::env(SDC)
set mode_sdc(shift) $::env(SHIFT_SDC)
set scene_list {
  func_slow  func  slow
  func_fast  func  fast
  shift_slow shift slow
  shift_fast shift fast
}
set scene_names {}
foreach {scene mode corner} $scene_list {
  lappend scene_names $scene
}

# SLVT share of the standard cells, as the floorplan check counts it: taps,
# fillers and decaps left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_(L|SL|R)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr total
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  format "slvt_cells %d of %d slvt_share_percent %.1f" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# Floors of the scenes: every repairing stage fails when one falls under
# its floor. FLOW_FLOORS names another file, for the planted case.
if {[info exists ::env(FLOW_FLOORS)] && $::env(FLOW_FLOORS) ne ""} {
  source $::env(FLOW_FLOORS)
} else {
  source $flow_dir/floors.tcl
}

proc define_scenes {} {
  foreach mode $::scene_modes {
    set_mode $mode
  }
  foreach {scene mode corner} $::scene_list {
    define_scene $scene -mode $mode -liberty [set ::${corner}_libs]
  }
  set_mode [lindex $::scene_modes 0]
}

# The router's own timing settings, kept with the tools
proc source_timing_hook {} {
  if {[info exists ::env(PNR_TIMING_HOOK)] && $::env(PNR_TIMING_HOOK) ne ""} {
    source $::env(PNR_TIMING_HOOK)
  }
}

# Both modes' constraints, each into its own mode. Every query that matched
# nothing and every exception with an empty list is kept, by mode. The
# commands are wrapped only while the files are read, so calls made inside
# the timer's own procedures are not counted.
proc read_mode_constraints {} {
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
        lappend ::unmatched_names "$::reading_mode: QUERY $args"
      }
      return $found
    }]
  }
  foreach exception $exceptions {
    proc ::$exception {args} [string map [list EXCEPTION $exception] {
      foreach option {-from -to -through -rise_from -fall_from -rise_to -fall_to} {
        set at [lsearch -exact $args $option]
        if {$at >= 0 && [llength [lindex $args $at+1]] == 0} {
          lappend ::unmatched_names "$::reading_mode: EXCEPTION with an empty $option list"
        }
      }
      ::flow_EXCEPTION {*}$args
    }]
  }
  set status 0
  foreach mode $::scene_modes {
    set ::reading_mode $mode
    set status [catch {read_sdc -mode $mode $::mode_sdc($mode)} message]
    if {$status} {
      break
    }
  }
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
  set_mode [lindex $::scene_modes 0]
}

# Setup and hold figures of one scene, in ps
proc scene_values {scene} {
  list \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]
}

# Slack figures of every scene, for the log and the stage summary
proc timing_figures {stage} {
  set lines {}
  foreach scene $::scene_names {
    lassign [scene_values $scene] setup setup_tns hold hold_tns
    lappend lines [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $stage $scene $setup $setup_tns $hold $hold_tns]
  }
  return [join $lines \n]
}

# Scenes under their floors, as messages; with -no_hold the hold floors are
# left out (ideal clocks before the tree)
proc floor_misses {stage {hold 1}} {
  set misses {}
  dict for {scene floors} $::scene_floors {
    lassign [scene_values $scene] setup setup_tns hold_wns hold_tns
    dict for {kind floor} $floors {
      if {$kind eq "hold" && !$hold} {
        continue
      }
      set value [expr {$kind eq "setup" ? $setup : $hold_wns}]
      if {$value < $floor} {
        lappend misses [format "FLOOR FAIL %s %s %s %.1f ps under its floor of %.1f ps" $stage $scene $kind $value $floor]
      }
    }
  }
  return $misses
}

# Worst setup and hold slack at each clock gate's enable, per scene. A
# gate is clocked well ahead of the flops that it feeds, so its enable
# can bind before they do.
proc enable_slack {pin scene delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list nan -]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

proc gate_enables {stage file} {
  set handle [open $file w]
  puts $handle [format "%-60s %-11s %10s %10s  %s" gate scene setup_ps hold_ps "worst setup startpoint"]
  set worst [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/ENA]
    foreach scene $::scene_names {
      lassign [enable_slack $pin $scene max] setup start
      lassign [enable_slack $pin $scene min] hold
      puts $handle [format "%-60s %-11s %10.1f %10.1f  %s" [$inst getName] $scene $setup $hold $start]
      if {$setup ne "nan" && (![dict exists $worst $scene] || $setup < [lindex [dict get $worst $scene] 0])} {
        dict set worst $scene [list $setup [$inst getName]]
      }
    }
  }
  close $handle
  set lines {}
  dict for {scene entry} $worst {
    lappend lines [format "%s %s gate_enable_setup_wns_ps %.1f at %s" $stage $scene {*}$entry]
  }
  return [join $lines \n]
}

# Per-scene report of a stage: figures, floors and the worst paths of each
# scene. Returns the figures; stops the stage if a scene is under its floor.
# With defer_hold, a hold miss is listed for the ECO stage instead.
proc scene_report {stage prefix {hold 1} {defer_hold 0}} {
  set figures [timing_figures $stage]
  endpoint_classes $stage $prefix.classes.txt
  set enables [gate_enables $stage $prefix.gates.txt]
  set handle [open $prefix.scenes.txt w]
  puts $handle $figures
  puts $handle $enables
  puts $handle "$stage [slvt_share]"
  set misses [floor_misses $stage $hold]
  dict for {scene floors} $::scene_floors {
    dict for {kind floor} $floors {
      if {$kind eq "hold" && !$hold} {
        puts $handle "floor $scene $kind $floor not checked: clocks are ideal before the tree"
      } else {
        puts $handle "floor $scene $kind $floor"
      }
    }
  }
  set deferred {}
  if {$defer_hold} {
    set deferred [lsearch -all -inline $misses "* hold *"]
    set misses [lsearch -all -inline -not $misses "* hold *"]
  }
  foreach miss $misses {
    puts $handle $miss
  }
  foreach miss $deferred {
    puts $handle "$miss, left to the ECO stage"
  }
  close $handle
  set paths $prefix.paths.rpt
  file delete -force $paths
  foreach scene $::scene_names {
    set delay [expr {[string match *_slow $scene] ? "max" : "min"}]
    report_checks -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 5 -digits 1 >> $paths
  }
  puts $figures
  foreach miss [concat $misses $deferred] {
    puts $miss
  }
  if {[llength $misses]} {
    error "[llength $misses] scenes under their floors at $stage"
  }
  return $figures
}

# Endpoints that the shift scenes time and the functional ones do not, with
# their setup slack at SS, and the test-mode paths from the reset pins
proc shift_endpoints {file} {
  set ends {}
  foreach scene {func_slow shift_slow} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict set ends $scene $found
  }
  set func [dict get $ends func_slow]
  set shift [dict get $ends shift_slow]
  set added {}
  dict for {pin slack} $shift {
    if {![dict exists $func $pin]} {
      lappend added [list $pin $slack]
    }
  }
  set reached [dict create]
  foreach scene {func_slow shift_slow} {
    set found {}
    foreach path [find_timing_paths -from [get_ports {rst_n presetn}] -path_delay max -scenes $scene \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]]]
    }
    dict set reached $scene $found
  }
  set func_reset [dict create]
  foreach entry [dict get $reached func_slow] {
    dict set func_reset [lindex $entry 0] 1
  }
  set resets [dict get $reached shift_slow]
  set reset_added 0
  foreach entry $resets {
    if {![dict exists $func_reset [lindex $entry 0]]} {
      incr reset_added
    }
  }
  set handle [open $file w]
  puts $handle "endpoints timed at func_slow: [dict size $func]"
  puts $handle "endpoints timed at shift_slow: [dict size $shift]"
  puts $handle "endpoints timed at shift_slow and not at func_slow: [llength $added]"
  foreach entry [lsort -real -index 1 $added] {
    puts $handle [format "  added %s %.1f" {*}$entry]
  }
  puts $handle "endpoints reached from rst_n and presetn at func_slow: [dict size $func_reset]"
  puts $handle "endpoints reached from rst_n and presetn at shift_slow: [llength $resets], of them not at func_slow: $reset_added"
  foreach entry [lsort -real -index 1 $resets] {
    lassign $entry pin slack start
    puts $handle [format "  reset %s %.1f from %s%s" $pin $slack $start [expr {[dict exists $func_reset $pin] ? "" : " (shift only)"}]]
  }
  close $handle
  return [list [llength $added] $reset_added]
}

# Failing setup endpoints of the slow scenes, by unit and cause
#
# Each path gets the first cause that fits: a top port at either end, an
# SRAM at either end, a clock gate's enable, a driver with more loads than
# fanout_limit, a wire share of the data path over wire_share, and logic
# depth for the rest. The unit is the endpoint's top instance, or the
# startpoint's for an output port. The loops that the specification names
# get their worst slack whether they fail or not.
set endpoint_fanout_limit 24
set endpoint_wire_share 0.35

proc path_unit {path} {
  set end [get_property $path endpoint]
  set pin $end
  if {[llength [get_ports -quiet [get_full_name $end]]]} {
    set pin [get_property $path startpoint]
  }
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return ports
  }
  return [lindex [split $name /] 0]
}

proc path_stages {path} {
  set stages {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set cell [get_cells -quiet -of_objects $pin]
      set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
      set kind [expr {[get_property $pin direction] eq "output" && [llength $cell] ? "cell" : "wire"}]
      set loads 0
      if {$kind eq "cell"} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]]
      }
      lappend stages [list [get_full_name $pin] $master $kind [expr {$arrival - $last_arrival}] $loads]
    }
    set previous [list $pin $arrival]
  }
  return $stages
}

proc path_cause {path stages} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  foreach pin [list $start $end] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      return port
    }
  }
  foreach pin [list $start $end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_macro]} {
      return sram
    }
  }
  if {[string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
    return clock_gate_enable
  }
  set wire 0.0
  set total 0.0
  set loads 0
  foreach step $stages {
    lassign $step pin master kind delay fanout
    set total [expr {$total + $delay}]
    if {$kind eq "wire"} {
      set wire [expr {$wire + $delay}]
    }
    set loads [expr {max($loads, $fanout)}]
  }
  if {$loads > $::endpoint_fanout_limit} {
    return fanout
  }
  if {$total > 0 && $wire / $total > $::endpoint_wire_share} {
    return wire
  }
  return logic_depth
}

proc endpoint_classes {stage file {limit 0}} {
  set handle [open $file w]
  puts $handle "$stage [slvt_share]"
  foreach scene {func_slow shift_slow} {
    # An endpoint can end paths of several groups (a port under a clock and
    # under the rst_n bound), so only its worst path counts
    set worst_of [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $limit \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst_of $end] ||
          [get_property $path slack] < [get_property [dict get $worst_of $end] slack]} {
        dict set worst_of $end $path
      }
    }
    set paths [dict values $worst_of]
    set classes [dict create]
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set stages [path_stages $path]
      set key [list [path_unit $path] [path_cause $path $stages]]
      if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack $path $stages]
      }
      lassign [dict get $classes $key] count worst worst_path worst_stages
      incr count
      if {$slack < $worst} {
        set worst $slack
        set worst_path $path
        set worst_stages $stages
      }
      dict set classes $key [list $count $worst $worst_path $worst_stages]
    }
    puts $handle [format "%s %s endpoints_under_ps %.1f %d slack_sum_ps %.1f" $stage $scene $limit [llength $paths] $total]
    set rows {}
    dict for {key value} $classes {
      lappend rows [concat $key [lrange $value 0 1]]
    }
    foreach row [lsort -real -index 3 $rows] {
      puts $handle [format "  class %-14s %-18s endpoints %6d worst_ps %8.1f" {*}$row]
    }
    foreach row [lsort -real -index 3 $rows] {
      lassign $row unit cause
      lassign [dict get $classes [list $unit $cause]] count worst path stages
      puts $handle [format "  worst %s %s %.1f ps from %s to %s" $unit $cause $worst \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      foreach step $stages {
        lassign $step pin master kind delay fanout
        if {$kind eq "cell"} {
          puts $handle [format "    %7.1f %-30s %s fanout %d" $delay $master $pin $fanout]
        } else {
          puts $handle [format "    %7.1f %-30s %s" $delay wire $pin]
        }
      }
    }
  }
  foreach {name patterns} $::named_loops {
    set worst {}
    set where {}
    foreach pattern $patterns {
      set pins [get_pins -quiet $pattern]
      if {![llength $pins]} {
        continue
      }
      foreach path [find_timing_paths -path_delay max -scenes func_slow -to $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where [get_full_name [get_property $path endpoint]]
        }
      }
    }
    if {$worst eq ""} {
      error "named loop $name matches no pin"
    }
    puts $handle [format "%s loop %s func_slow worst_ps %.1f at %s" $stage $name $worst $where]
  }
  close $handle
}
