# Timing ECO on the routed database: repair on extracted wires on the four
# scenes, then route the touched nets

source [file dirname [info script]]/corners.tcl
source $flow_dir/scripts/port_gate.tcl
open_stage 7_route
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rcx_rules
set block [ord::get_db_block]

extract_parasitics -for_timing
read_constraints
set before [timing_figures eco_before]
puts $before

# Repair
# Cells that stand now are locked, so that only new and resized cells move
# when the rows are legalized again.
set standing {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts "ports before their repair:\n[port_slacks]"
repair_ports $port_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells moved or were resized, lose
# their wires and are routed again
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
    incr touched
  }
}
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
read_constraints
set handle [open $reports/8_eco.ports.txt w]
puts $handle [port_slacks]
close $handle
set after [scene_report eco_after $reports/8_eco]
set summary [open $reports/8_eco.summary.txt w]
puts $summary $before
puts $summary $after
puts $summary "nets_rerouted $touched"
puts $summary "antenna_violations $antenna_final"
close $summary
