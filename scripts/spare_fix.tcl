# STATUS[11] from one spare cell in metal alone: pins, added wire and the slack it would leave

source flow/scripts/corners.tcl
read_db $results/final.odb
set_wire_values
read_constraints
read_spef $results/final.spef
set block [ord::get_db_block]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  string map {\\ ""} $name
}

# Pin of a net nearest to a point, as {length iterm}
proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set length [manhattan [pin_xy $iterm] $point]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $iterm]
    }
  }
  return $best
}

# Late arrival at one corner, rise and fall (ps)
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
  if {![regexp {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no arrival at $pin"
  }
  list $rise $fall
}

# Worst path at one corner as {slack arrival required}
proc path_figures {corner kind args} {
  set path [find_timing_paths -path_delay $kind -scene $corner {*}$args]
  if {$path eq ""} {
    return {nan nan nan}
  }
  list [get_property $path slack] [get_property $path arrival] [get_property $path required]
}

# Nets of the fix
# The released netlist keeps status_words[11] as a flop with its D on a
# synthesis tie, and the crossing, the APB capture and the read multiplexer
# behind it are all in place, so only its D needs a new cone. Two nets of the
# scheduler carry what the cone needs: u_scheduler/_10694_ is the inverse of
# decide_parity_lost and net6804 is rst | arm_now. The names hold for this
# netlist only and must be found again after any new synthesis.
set flop [$block findInst {u_scheduler/status_words[11]$_DFF_P_}]
set event_net [$block findNet u_scheduler/_10694_]
set clear_net [$block findNet net6804]
set state_net [[$flop findITerm QN] getNet]
set inputs [list A1 $state_net A2 $event_net B $clear_net]
set data_pin [$flop findITerm D]
set data_xy [pin_xy $data_pin]

# Spare AOI21 with the least added wire
set candidates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_aoi* [$inst getName]]} {
    continue
  }
  set total [manhattan [pin_xy [$inst findITerm Y]] $data_xy]
  foreach {pin net} $inputs {
    set total [expr {$total + [lindex [nearest_pin $net [pin_xy [$inst findITerm $pin]]] 0]}]
  }
  lappend candidates [list $total $inst]
}
set candidates [lsort -real -index 0 $candidates]
foreach candidate [lrange $candidates 0 2] {
  puts [format "candidate %-16s added_wire_um %6.1f" [[lindex $candidate 1] getName] [lindex $candidate 0]]
}
set spare [lindex $candidates 0 1]
set spare_name [$spare getName]

# Tie connections that the change breaks
foreach iterm [concat [lmap {pin net} $inputs { $spare findITerm $pin }] [list $data_pin]] {
  puts "tie broken: [plain [iterm_name $iterm]] from [[$iterm getNet] getName]"
}

# New connections, measured from the placed pin positions
set connections {}
foreach {pin net} $inputs {
  set iterm [$spare findITerm $pin]
  lassign [nearest_pin $net [pin_xy $iterm]] length tap
  lappend connections [list $spare_name/$pin [$net getName] [iterm_name $tap] $length]
}
set output_length [manhattan [pin_xy [$spare findITerm Y]] $data_xy]
lappend connections [list $spare_name/Y ${spare_name}_y [iterm_name $data_pin] $output_length]
set total_wire 0.0
foreach connection $connections {
  lassign $connection pin net tap length
  puts [format "connection %-18s net %-22s from %-40s %6.1f um" $pin $net [plain $tap] $length]
  set total_wire [expr {$total_wire + $length}]
}
puts [format "added wire %.1f um" $total_wire]

# Platform wire values, for a hand check of the timer's wire delay
set handle [open $rc_script]
regexp {set_wire_rc -signal -resistance ([0-9.eE+-]+) -capacitance ([0-9.eE+-]+)} [read $handle] -> wire_r wire_c
close $handle
set event_length [lindex [lsearch -index 0 -inline $connections $spare_name/A2] 3]
set pin_cap [get_property [get_lib_pins *_SS_*/[[$spare getMaster] getName]/A2] capacitance]
puts [format "event wire by hand: %.1f um, %.2f kohm, %.2f fF, Elmore %.1f ps" $event_length \
  [expr {$wire_r * $event_length}] [expr {$wire_c * $event_length}] \
  [expr {$wire_r * $event_length * ($wire_c * $event_length / 2 + $pin_cap)}]]

# Timing before the change
set event_driver [iterm_name [$event_net getFirstOutput]]
set clear_driver [iterm_name [$clear_net getFirstOutput]]
set event_fall [lindex [late_arrival $event_driver slow] 1]
puts "before: $event_driver late arrival at SS [late_arrival $event_driver slow] ps (rise, fall)"
puts "before: $clear_driver late arrival at SS [late_arrival $clear_driver slow] ps (rise, fall)"
set event_through_before [lindex [path_figures slow max -through [get_pins $event_driver]] 0]
set clear_through_before [lindex [path_figures slow max -through [get_pins $clear_driver]] 0]
set before [timing_figures before]

# The change, in this session only
# Nets that gain or lose a pin lose their extracted wires, and the timer
# estimates them from the placement with the platform's wire values.
$spare setDoNotTouch 0
foreach {pin net} $inputs {
  [[$spare findITerm $pin] getNet] setDoNotTouch 0
}
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set output_net [odb::dbNet_create $block ${spare_name}_y]
$data_pin disconnect
$data_pin connect $output_net
[$spare findITerm Y] connect $output_net
foreach {pin net} $inputs {
  [$spare findITerm $pin] connect $net
}

# Timing after the change
set after_fall [lindex [late_arrival $event_driver slow] 1]
set input_fall [lindex [late_arrival $spare_name/A2 slow] 1]
set output_rise [lindex [late_arrival $spare_name/Y slow] 0]
lassign [path_figures slow max -to [get_pins [iterm_name $data_pin]]] setup_slack data_arrival data_required
lassign [path_figures fast min -to [get_pins [iterm_name $data_pin]]] hold_slack hold_arrival hold_required
puts [format "after: %s fall %.1f ps (load adds %.1f ps)" $event_driver $after_fall [expr {$after_fall - $event_fall}]]
puts [format "after: event wire %.1f ps, %s A2 fall to Y rise %.1f ps" \
  [expr {$input_fall - $after_fall}] $spare_name [expr {$output_rise - $input_fall}]]
puts [format "after: setup at SS arrival %.1f required %.1f slack %.1f ps" $data_arrival $data_required $setup_slack]
puts [format "after: hold at FF arrival %.1f required %.1f slack %.1f ps" $hold_arrival $hold_required $hold_slack]
puts [format "after: worst slack through %s %.1f ps (was %.1f), through %s %.1f ps (was %.1f)" \
  $event_driver [lindex [path_figures slow max -through [get_pins $event_driver]] 0] $event_through_before \
  $clear_driver [lindex [path_figures slow max -through [get_pins $clear_driver]] 0] $clear_through_before]
report_checks -path_delay max -scene slow -to [get_pins [iterm_name $data_pin]] -fields {cap slew input_pin} -digits 1
report_checks -path_delay min -scene fast -to [get_pins [iterm_name $data_pin]] -fields {cap slew input_pin} -digits 1
puts $before
puts [timing_figures after]
