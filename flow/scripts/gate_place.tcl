# Clock gates at their flops' centre, cloned where the flops lie apart
#
# Placement pulls a gate toward the logic of its enable, up to 90 um from
# its flops in release 4.1, and the tree below it then starts from there.
# Each gate moves to the centre of the flops that it clocks. A gate whose
# flops reach farther than gate_clone_radius from that centre is split in
# two along the longer side, and each half gets its own copy of the gate
# on the same clock and enable, until every group fits or has fewer than
# 2 * gate_clone_min_sinks flops.

proc gate_sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc gate_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [gate_sink_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc gate_reach {sinks centre} {
  lassign $centre centre_x centre_y
  set reach 0.0
  foreach iterm $sinks {
    lassign [gate_sink_place $iterm] x y
    set reach [expr {max($reach, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return $reach
}

# Two groups by a few rounds of two-means, seeded at the ends of the
# longer side
proc gate_split {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [gate_sink_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  if {$high_x - $low_x >= $high_y - $low_y} {
    set seeds [list [list $low_x [expr {($low_y + $high_y) / 2}]] [list $high_x [expr {($low_y + $high_y) / 2}]]]
  } else {
    set seeds [list [list [expr {($low_x + $high_x) / 2}] $low_y] [list [expr {($low_x + $high_x) / 2}] $high_y]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    foreach iterm $sinks x $xs y $ys {
      set distances [lmap seed $seeds {expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      break
    }
    set seeds [lmap group $groups {gate_centre $group}]
  }
  return $groups
}

proc gate_place {block radius min_sinks} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set report {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [list $sinks]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set reach [gate_reach $group [gate_centre $group]]
      if {$reach > $radius && [llength $group] >= 2 * $min_sinks} {
        set halves [gate_split $group]
        if {[llength [lindex $halves 0]] >= $min_sinks && [llength [lindex $halves 1]] >= $min_sinks} {
          lappend groups {*}$halves
          continue
        }
      }
      lappend done $group
    }

    # First group stays on the gate, the others get copies
    set name [$gate getName]
    set index 0
    foreach group $done {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone$index]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
      }
      lassign [gate_centre $group] x y
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $inst setPlacementStatus PLACED
      lappend report [format "gate %s flops %d centre %.1f %.1f reach %.1f" [$inst getName] \
        [llength $group] $x $y [gate_reach $group [list $x $y]]]
      incr index
    }
  }
  global_connect
  return $report
}
