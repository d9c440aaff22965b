# ECO, first stage: the patch's cones into the released layout, new cells
# placed and the new flops on the clock tree and the scan chains

source [file dirname [info script]]/../flow/scripts/corners.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(ECO_START)
set_wire_values
set_dont_use $dont_use_cells
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Released layout
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set handle [open $results/released_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $handle [$inst getName]
  }
}
close $handle
remove_fillers

# Pins of every net before the edits; a net whose pins change loses its
# wires and is routed again
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Edits
set added {}
set new_flops {}
set changed_registers {}
set old_data_nets {}

# The layout keeps the brackets of a register's name escaped
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the layout"
  }
  return $inst
}

proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $name"
  }
  lappend ::added $inst
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc resolve {ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    port {
      # Logic meets an input port behind its port buffer
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no net on port $name"
      }
      set loads [lmap iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
      }]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "ECO: port $name has no single port buffer"
      }
      return [output_net [[lindex $loads 0] getInst] Y]
    }
    pin -
    flop {
      return [output_net [find_inst $name] $pin]
    }
  }
  error "ECO: reference $ref"
}

# A new register becomes the scan twin of its mapped flop, as in the flow
proc eco_register {name master_name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    error "ECO: no scan twin for $master_name"
  }
  lappend ::new_flops [new_cell [string map {[ \\[ ] \\]} $name] SDFHx${size}_ASAP7_75t_$vt]
}

proc eco_cell {name master_name} {
  new_cell $name $master_name
}

proc eco_connect {name pin ref} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  $iterm connect [resolve $ref]
}

proc eco_data {name ref} {
  set data [[find_inst $name] findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    $data disconnect
    lappend ::old_data_nets $old
    lappend ::changed_registers $name
  }
  $data connect [resolve $ref]
}

# Clocks are joined to the tree below, once the flops are placed
proc eco_clock {name ref} {
  if {$ref ne {port clk}} {
    error "ECO: $name is clocked from $ref; only clk is planned for"
  }
}

source $::env(ECO_EDITS)
puts "ECO edits: [llength $added] cells added ([llength $new_flops] flops), [llength $changed_registers] registers with a new data input"

# Dead logic
# The released cells that only fed the old data inputs drive nothing now;
# they go, and so does whatever only fed them.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match {*DFF*} [$master getName]] ||
      [string match SDF* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set nets $old_data_nets
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_dead $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO sweep: [llength $removed] cells removed: [join $removed {, }]"

# Placement
# Each new cell starts at the mean place of the placed cells that share its
# nets, a few rounds over, and is then legalized with every released cell
# locked, so that nothing released moves.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set placed_new [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed_new $neighbour]} {
          continue
        }
        lassign [centre $neighbour] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {int($xs / $count)}] [expr {int($ys / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed_new $inst 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed_new $inst]} {
    error "ECO: [$inst getName] shares no net with a placed cell"
  }
}

# Clock
# A new flop joins the leaf net of the nearest released flop that clk
# reaches through buffers alone, with no clock gate on the way.
proc ungated_clk {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaf_ok [dict create]
set clocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_ok $net]} {
    dict set leaf_ok $net [ungated_clk $net]
  }
  if {[dict get $leaf_ok $net]} {
    lappend clocked [list $inst $net]
  }
}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best {}
  set distance 1e12
  foreach entry $clocked {
    lassign [centre [lindex $entry 0]] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $entry
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  puts [format "ECO clock: %s on %s, beside %s (%.1f um)" [$flop getName] [[lindex $best 1] getName] \
    [[lindex $best 0] getName] [ord::dbu_to_microns [expr {int($distance)}]]]
}

# Scan chains
# Each chain is traced from its scan_in port. A new flop goes in after the
# nearest released flop whose QN feeds the next SI with no cell between,
# on a chain that stays within the clock's length spread. A chain that takes
# an odd number of new flops gets an inverter after its last one, because
# every SDFH stage inverts and the chains repeat scan_in unchanged.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "ECO: chain $chain has [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      break
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
  dict set chains $chain $flops
}
set core_lengths {}
dict for {chain flops} $chains {
  if {$chain != $scan_chains - 1} {
    lappend core_lengths [llength $flops]
  }
}
set longest [expr {max([tcl::mathfunc::min {*}$core_lengths] + $chain_spread_max, [tcl::mathfunc::max {*}$core_lengths])}]

# Nearest link of each chain to each new flop: a released flop whose QN
# drives the next SI with no cell between
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc next_si {link} {
  foreach iterm [[[$link findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return {}
}
set options [dict create]
foreach flop $new_flops {
  set nearest {}
  dict for {chain flops} $chains {
    if {$chain == $scan_chains - 1 || [llength $flops] >= $longest} {
      continue
    }
    set best {}
    foreach link $flops {
      if {[next_si $link] eq {}} {
        continue
      }
      set d [distance $flop $link]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $link]
      }
    }
    if {$best ne {}} {
      lappend nearest [list {*}$best $chain]
    }
  }
  dict set options $flop [lrange [lsort -real -index 0 $nearest] 0 $scan_choices-1]
}

# Choose a chain for each new flop among its nearest ones: the least wire,
# where a chain that takes several new flops strings them one after another,
# plus a penalty for each chain inverter
proc assignment_cost {assignment} {
  set by_chain [dict create]
  foreach {flop option} $assignment {
    dict lappend by_chain [lindex $option 2] [list $flop $option]
  }
  set cost 0.0
  dict for {chain members} $by_chain {
    if {[llength [dict get $::chains $chain]] + [llength $members] > $::longest} {
      return 1e18
    }
    set first [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 0 }]]
    set cost [expr {$cost + $first}]
    foreach member $members {
      set flop [lindex $member 0]
      set step 1e18
      foreach other $members {
        if {[lindex $other 0] ne $flop} {
          set step [expr {min($step, [distance $flop [lindex $other 0]])}]
        }
      }
      if {[llength $members] > 1} {
        set cost [expr {$cost + $step}]
      }
    }
    if {[llength $members] % 2} {
      set cost [expr {$cost + [ord::microns_to_dbu $::inverter_penalty_um]}]
    }
  }
  return $cost
}
set best_cost 1e18
set best_assignment {}
proc search {flops assignment} {
  if {![llength $flops]} {
    set cost [assignment_cost $assignment]
    if {$cost < $::best_cost} {
      set ::best_cost $cost
      set ::best_assignment $assignment
    }
    return
  }
  set flop [lindex $flops 0]
  foreach option [dict get $::options $flop] {
    search [lrange $flops 1 end] [concat $assignment [list $flop $option]]
  }
}
search $new_flops {}
if {$best_assignment eq {}} {
  error "ECO: no chain assignment keeps the chains within $chain_spread_max flops"
}

# Stitch: on each chain, the first new flop after its nearest link, the
# others after it in order of distance, and an inverter after the last one
# if the chain took an odd number
set by_chain [dict create]
foreach {flop option} $best_assignment {
  dict lappend by_chain [lindex $option 2] [list [lindex $option 0] $flop [lindex $option 1]]
}
set inverters 0
dict for {chain members} $by_chain {
  set members [lsort -real -index 0 $members]
  lassign [lindex $members 0] d flop link
  set order [list $flop]
  set rest [lmap member [lrange $members 1 end] { lindex $member 1 }]
  while {[llength $rest]} {
    set last [lindex $order end]
    set rest [lsort -command [list apply {{last a b} {
      expr {[distance $last $a] < [distance $last $b] ? -1 : 1}
    }} $last] $rest]
    lappend order [lindex $rest 0]
    set rest [lrange $rest 1 end]
  }
  set previous $link
  foreach flop $order {
    set next [next_si $previous]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    [$flop findITerm SE] connect [[$link findITerm SE] getNet]
    $next disconnect
    $next connect [output_net $flop QN]
    puts [format "ECO scan: %s into chain %d after %s (%.1f um)" [$flop getName] $chain [$previous getName] \
      [ord::dbu_to_microns [expr {int([distance $flop $previous])}]]]
    set previous $flop
  }
  set flops [dict get $chains $chain]
  set at [lsearch -exact $flops $link]
  dict set chains $chain [linsert $flops [expr {$at + 1}] {*}$order]
  if {[llength $order] % 2 == 0} {
    continue
  }
  set next [next_si $previous]
  set inverter [new_cell "eco_scan_inverter_$chain" $scan_inverter]
  [$inverter findITerm A] connect [[$previous findITerm QN] getNet]
  $next disconnect
  $next connect [odb::dbNet_create $block "eco_scan_net_$chain"]
  [$inverter findITerm Y] connect [$next getNet]
  $inverter setLocation {*}[$previous getLocation]
  $inverter setPlacementStatus PLACED
  incr inverters
}
dict for {chain flops} $chains {
  puts [format "ECO scan chain %2d: %d flops" $chain [llength $flops]]
}
puts "ECO scan: $inverters chain inverters"

# Legalize the new cells alone
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nothing released may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "ECO: released cell $name moved"
      incr moved
    }
  }
}
if {$moved} {
  error "ECO: $moved released cells moved"
}

save_stage eco_1_edit
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $results/eco.v

# Route what changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "ECO: [llength $rerouted] nets to route"
set handle [open $reports/eco_2_route.nets w]
puts $handle [join $rerouted \n]
close $handle
global_route -end_incremental
detailed_route \
  -output_drc $reports/eco_2_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $reports/eco_2_route.antenna.rpt]
save_stage eco_2_route

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set figures [timing_figures eco_route]
puts $figures
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 > $reports/eco_2_route.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $reports/eco_2_route.hold.rpt

set summary [open $reports/eco_2_route.summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "flops_added [llength $new_flops]"
puts $summary "registers_changed [llength $changed_registers]"
puts $summary "cells_removed [llength $removed]"
puts $summary "removed [join $removed { }]"
puts $summary "chain_inverters $inverters"
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "antenna_violations $antenna_count"
puts $summary $figures
close $summary
