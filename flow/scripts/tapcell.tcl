# Well taps and end caps

source [file dirname [info script]]/load.tcl
open_stage 2_pins

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap cell doubles as end cap, so even a short row beside a macro gets
# a tap at each end. Every row is held to the tap rule here.
set block [ord::get_db_block]
set tap_cell [[ord::get_db] findMaster $tap_master]
set reach [ord::microns_to_dbu $tap_reach]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

set uncovered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  if {![llength $taps]} {
    incr uncovered
    continue
  }
  set taps [lsort -integer $taps]
  set widest [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set widest [expr {max($widest, ($right - $left) / 2)}]
  }
  if {$widest > $reach} {
    incr uncovered
  }
}
if {$uncovered} {
  error "$uncovered rows have cells farther than $tap_reach um from a tap"
}

save_stage 3_tapcell
