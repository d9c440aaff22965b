# Global placement, scan stitch and the integration gates

source [file dirname [info script]]/load.tcl
open_stage 4_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing-driven placement keeps no buffers of its own: the placement's
# repair buffers the wide nets again for slew and load (run r07)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Chains are stitched by location, so they need the global placement
source $::env(SCAN_STITCH)

save_stage 5_1_global
write_verilog -remove_cells [list $tap_master] $results/5_1_global.v

# Gates
set faults {}

if {[llength $::unmatched_names]} {
  lappend faults "[llength $::unmatched_names] constraints match nothing"
}

# Both modes: an endpoint that either mode leaves untimed fails
estimate_parasitics -placement
foreach mode $scene_modes {
  set_mode $mode
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
  puts "$mode mode: [string trim $unconstrained]"
  if {[string trim $unconstrained] ne ""} {
    lappend faults "unconstrained endpoints in $mode mode"
  }
}
set_mode [lindex $scene_modes 0]

# Macros: fixed, inside the core, on the placement grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
        [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin of every instance on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend faults "$floating supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  exit 1
}
