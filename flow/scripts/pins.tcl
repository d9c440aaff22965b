# Pin placement on the west, east and north edges

source [file dirname [info script]]/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]

# Port bits of one pattern, lowest bit first
proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -dictionary $names
}

# Expand an order file line such as eg0_data[0:127]
proc expand_entry {entry} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus low high]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
    return $bits
  }
  return [list $entry]
}

# Nearest track of a layer to a coordinate, in um
proc nearest_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set target [ord::microns_to_dbu $coordinate]
  ord::dbu_to_microns [expr {$origin + round(double($target - $origin) / $step) * $step}]
}

proc layer_width {layer_name} {
  ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]
}

# Place a column of pins on the west or east edge, alternating layers
proc place_side_pins {names x start step layers} {
  set y $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set track [nearest_track $layer $y]
    place_pin -pin_name $name -layer $layer -location [list $x $track] \
      -pin_size [list $::pin_depth [layer_width $layer]]
    set y [expr {$y + $step}]
    incr index
  }
}

# Place a row of pins on the north edge from x eastwards
proc place_north_pins {names x} {
  set y [expr {$::die_height - $::pin_depth / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $::north_pin_layers [expr {$index % [llength $::north_pin_layers]}]]
    set track [nearest_track $layer $x]
    place_pin -pin_name $name -layer $layer -location [list $track $y] \
      -pin_size [list [layer_width $layer] $::pin_depth]
    set x [expr {$x + $::north_pin_pitch}]
    incr index
  }
  return $x
}

# West edge, from the north corner down: stream control, sideband and
# data, then the delta port
set west_pins {}
foreach pattern {wb_tvalid wb_tready wb_tlast wb_end wb_tuser* wb_tdata* delta_valid delta_ready delta_data*} {
  lappend west_pins {*}[port_bits $pattern]
}
place_side_pins $west_pins [expr {$pin_depth / 2}] $west_pin_top [expr {-$west_pin_pitch}] $west_pin_layers

# East edge in the order written for the channel controllers
set east_pins {}
set order [open $flow_dir/pins/east_order.txt]
foreach line [split [read $order] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend east_pins {*}[expand_entry $line]
}
close $order
set east_ports [port_bits eg*]
lappend east_ports {*}[port_bits cp*]
if {[lsort $east_pins] ne [lsort $east_ports]} {
  error "east order file does not list exactly the eg* and cp* port bits"
}
place_side_pins $east_pins [expr {$die_width - $pin_depth / 2}] $east_pin_bottom $east_pin_pitch $east_pin_layers

# North edge, west to east: scan inputs, the APB bus with its clock,
# reset and chain 15, the core clock at the centre with the other
# control pins, then the scan outputs
set scan_core_in [lrange [port_bits scan_in*] 0 14]
set scan_core_out [lrange [port_bits scan_out*] 0 14]
set apb_pins [list pclk presetn]
foreach pattern {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr} {
  lappend apb_pins {*}[port_bits $pattern]
}
lappend apb_pins {scan_in[15]} {scan_out[15]}
set centre_pins {clk rst_n power_fail scan_en test_mode flush_done}

place_north_pins $scan_core_in 12.0
set centre [expr {$die_width / 2}]
place_north_pins $apb_pins [expr {$centre - ([llength $apb_pins] + 1) * $north_pin_pitch}]
place_north_pins $centre_pins $centre
place_north_pins $scan_core_out [expr {$die_width - 12.0 - [llength $scan_core_out] * $north_pin_pitch}]

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left unplaced: $unplaced"
}

save_stage 2_pins
