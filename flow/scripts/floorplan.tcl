# Outline, rows, tracks and macro placement

source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design phrae_plp

# Outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master and bank number
set block [ord::get_db_block]
set parity_banks {}
set log_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $parity_master && [regexp $parity_bank_pattern [$inst getName] -> pair half]} {
    dict set parity_banks [expr {$half eq "high" ? $pair + 4 : $pair}] $inst
  } elseif {$master eq $log_master && [regexp $log_bank_pattern [$inst getName] -> bank]} {
    dict set log_banks $bank $inst
  }
}
if {[dict size $parity_banks] != 8 || [dict size $log_banks] != 4} {
  error "expected 8 parity and 4 log banks, found [dict size $parity_banks] and [dict size $log_banks]"
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Place one macro flush to the grid and keep it from moving later
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set width [ord::dbu_to_microns [[[dict get $parity_banks 0] getMaster] getWidth]]

# South row, west to east: each parity pair has bank 4+i mirrored so its
# pins face bank i across the channel that holds the pair's logic
set x [snap_up [expr {$core_margin + $west_column}] $macro_grid_x]
set y $core_margin
for {set pair 0} {$pair < 4} {incr pair} {
  put_macro [dict get $parity_banks [expr {$pair + 4}]] $x $y MY
  set x [snap_up [expr {$x + $width + $channel_width}] $macro_grid_x]
  put_macro [dict get $parity_banks $pair] $x $y R0
  set x [snap_up [expr {$x + $width}] $macro_grid_x]
}

# Log banks as two stacked facing pairs, nearest the egress
set log_height [ord::dbu_to_microns [[[dict get $log_banks 0] getMaster] getHeight]]
set upper_y [snap_up [expr {$y + $log_height}] $macro_grid_y]
put_macro [dict get $log_banks 0] $x $y MY
put_macro [dict get $log_banks 2] $x $upper_y MY
set x [snap_up [expr {$x + $width + $channel_width}] $macro_grid_x]
put_macro [dict get $log_banks 1] $x $y R0
put_macro [dict get $log_banks 3] $x $upper_y R0
set east_column [expr {$core_right - ($x + $width)}]
puts [format "east column %.2f um wide" $east_column]
if {$east_column < $east_column_min} {
  error "macro row leaves only $east_column um for the egress column"
}

# Keep-outs: no rows within the halo of a macro, which also keeps the
# pin edges clear for access on M4
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The swap rebuilds every flop, so the constraints are read after it
source $::env(SCAN_SWAP)
define_scenes
read_constraints

save_stage 1_floorplan
