# ECO, second stage: timing repair of the patch on extracted wires, with
# every released cell untouchable, and the touched nets routed again

source [file dirname [info script]]/../flow/scripts/corners.tcl
source [file dirname [info script]]/settings.tcl
open_stage eco_2_route
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rcx_rules
set block [ord::get_db_block]

extract_parasitics -for_timing
set before [timing_figures eco_repair_before]
puts $before

# Released cells
# Repair may size and buffer the patch's own cells and insert buffers on
# any net, but it never sizes or moves a cell of the release.
set released [dict create]
set handle [open $results/released_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set released $name 1
}
close $handle
set standing {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair
# Setup repair runs as usual, since it cannot touch a released cell. Hold
# repair is done by hand: the timer's own repair also buffers released
# paths that it reads under the margin on the incremental routes, which the
# release signed off without them. Each patch endpoint under the margin at
# FF gets delay cells in front of it, one at a time, until it clears.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_patch_setup_margin
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set patch_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    dict set patch_cells [$inst getName] 1
  }
}
proc on_patch {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [dict exists $::patch_cells [get_full_name $inst]]} {
      return 1
    }
  }
  return 0
}
set hold_cells_added 0
set released_misses {}
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set fixed 0
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max $eco_patch_hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {![on_patch $path]} {
      dict set released_misses $name [get_property $path slack]
      continue
    }
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $endpoint] -buffer_name eco_hold -net_name eco_hold_net
    incr hold_cells_added
    incr fixed
  }
  if {$fixed == 0} {
    break
  }
}
puts "ECO hold: $hold_cells_added delay cells on patch paths"
dict for {name slack} $released_misses {
  puts "ECO hold: released path to $name at [format %.1f $slack] ps is under the margin and left as signed off"
}
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
puts "ECO hold: [format %.1f [sta::worst_slack -min -corner fast]] ps worst at FF after repair"

# Nets whose pins changed, or whose cells moved or were resized
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
set touched 0
set handle [open $reports/8_eco.nets w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $changed $name] || ![dict exists $nets_before $name] ||
      [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $handle $name
    incr touched
  }
}
close $handle
puts "nets routed again: $touched"
global_route -end_incremental
detailed_route \
  -output_drc $reports/8_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antenna_final [check_antennas -report_file $reports/8_eco.antenna.rpt]

save_stage 8_eco

extract_parasitics -for_timing
set after [timing_figures eco_repair_after]
puts $after
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 > $reports/8_eco.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $reports/8_eco.hold.rpt
set summary [open $reports/8_eco.summary.txt w]
puts $summary $before
puts $summary $after
puts $summary "nets_rerouted $touched"
puts $summary "antenna_violations $antenna_final"
close $summary
