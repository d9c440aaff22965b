# Clock tree, SRAM clock taps and timing repair on the four scenes

source [file dirname [info script]]/corners.tcl
source $flow_dir/scripts/port_gate.tcl
open_stage 5_2_place
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the twelve macros on a tree of their own and
# clock them far ahead of the registers, so they are taken off clk here and
# hung on the register tree below at a chosen lead.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Clock gates at their flops
source $flow_dir/scripts/gate_place.tcl
set gate_lines [gate_place $block $gate_clone_radius $gate_clone_min_sinks]
set handle [open $reports/6_cts.gate_place.txt w]
puts $handle [join $gate_lines \n]
close $handle
puts [join $gate_lines \n]
detailed_placement

# Register trees of clk and pclk
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -sink_clustering_size $clock_sink_cluster
set_propagated_clock [all_clocks]

# Constraints again, with port budgets from the built tree
estimate_parasitics -placement
read_constraints

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Ungated tree nets of clk, each with its driver and place. Only buffers
# are followed, so every net found carries the rising clock.
proc tree_taps {block} {
  set taps {}
  set pending [list [$block findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend pending $next
      set driver [get_pins [$inst getName]/Y]
      lassign [pin_location $output] x y
      lappend taps [list $next $driver $x $y [clock_arrival $driver func_slow]]
    }
  }
  return $taps
}

# SRAM groups: the banks whose clock pins face each other across one
# channel share a tap. The stacked log banks get one tap per level.
set groups {}
foreach iterm $sram_pins {
  lassign [pin_location $iterm] x y
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y
    if {abs($x - $group_x) <= 16.0 && abs($y - $group_y) <= 20.0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $x $y [list $iterm]]
  } else {
    set group [lindex $groups $found]
    lset groups $found 2 [concat [lindex $group 2] [list $iterm]]
  }
}
set groups [lmap group $groups {lindex $group 2}]

set mean [mean_clock_arrival clk func_slow]
set target [expr {$mean - $sram_clock_lead}]
puts [format "register clock arrival at SS %.1f ps, SRAM target %.1f ps" $mean $target]
set taps [tree_taps $block]
puts "ungated tree nets of clk: [llength $taps]"

# One tap buffer per channel, placed between its clock pins
set tap_buffers {}
set index 0
foreach pins $groups {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys] - 1.0}]
  set master [[ord::get_db] findMaster $sram_tap_buffer]
  set buffer [odb::dbInst_create $block $master sram_clock_tap_$index]
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend tap_buffers [list $buffer $x $y $pins]
  incr index
}

# Tap choice
# Each tap tries the nearby tree nets in the order of a first estimate
# (tree arrival plus about 25 ps of buffer and 0.4 ps/um of wire), all taps
# at once in each round, and keeps the one whose SRAM arrival came nearest
# the target. The estimate alone misses by up to 40 ps because the tap's
# wire also slows the tree net it hangs on.
set order {}
foreach entry $tap_buffers {
  lassign $entry buffer x y pins
  set ranked {}
  foreach tap $taps {
    lassign $tap net driver tx ty arrival
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance > 200} {
      continue
    }
    set estimate [expr {$arrival + 25.0 + 0.4 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tap]
  }
  dict set order [$buffer getName] [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

proc hang_tap {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $tap 0]
}

proc sram_arrival {pins corner} {
  set worst 0.0
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set worst [expr {max($worst, [clock_arrival $pin $corner])}]
  }
  return $worst
}

set best {}
for {set round 0} {$round < 12} {incr round} {
  set tried 0
  foreach entry $tap_buffers {
    set buffer [lindex $entry 0]
    set name [$buffer getName]
    set tap [lindex [dict get $order $name] $round]
    if {$tap eq ""} {
      set tap [lindex [dict get $best $name] 1]
    } else {
      incr tried
    }
    hang_tap $buffer $tap
  }
  if {!$tried} {
    break
  }
  estimate_parasitics -placement
  foreach entry $tap_buffers {
    lassign $entry buffer x y pins
    set name [$buffer getName]
    set tap [lindex [dict get $order $name] $round]
    if {$tap eq ""} {
      continue
    }
    set miss [expr {abs([sram_arrival $pins func_slow] - $target)}]
    if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $miss $tap]
    }
  }
}

foreach entry $tap_buffers {
  lassign $entry buffer x y pins
  hang_tap $buffer [lindex [dict get $best [$buffer getName]] 1]
}
estimate_parasitics -placement
foreach entry $tap_buffers {
  lassign $entry buffer x y pins
  set tap [lindex [dict get $best [$buffer getName]] 1]
  set sram [sram_arrival $pins func_slow]
  puts [format "%s on %s: tree %.1f ps, SRAM %.1f ps, lead %.1f ps" \
    [$buffer getName] [[lindex $tap 0] getName] [lindex $tap 4] $sram [expr {$mean - $sram}]]
}

foreach entry $tap_buffers {
  set buffer [lindex $entry 0]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
detailed_placement

source $flow_dir/scripts/scan_order.tcl

# Repair on the four scenes: setup binds at SS and hold at FF, in both
# modes. Hold repair sizes cells on setup paths too, so setup runs again
# after it. Then the ten ports against release 1.0 with the register reset
# tree held, and hold again for what that repair moved.
estimate_parasitics -placement
puts [timing_figures before_repair]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
puts "ports before their repair:\n[port_slacks]"
repair_ports $port_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [timing_figures after_repair]
save_stage 6_cts

# Reports
set prefix $reports/6_cts
set summary [open $prefix.summary.txt w]
puts $summary [timing_figures cts]
foreach entry $tap_buffers {
  lassign $entry buffer x y pins
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    puts $summary [format "sram_clock %s slow %.1f fast %.1f" [get_full_name $pin] \
      [clock_arrival $pin func_slow] [clock_arrival $pin func_fast]]
  }
}
foreach {corner scene} {slow func_slow fast func_fast} {
  puts $summary [format "register_mean %s %.1f" $corner [mean_clock_arrival clk $scene]]
}
close $summary
report_clock_skew -setup > $prefix.skew.rpt
report_clock_skew -hold >> $prefix.skew.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $prefix.hold.rpt

# Hold into the SRAMs at FF, the check that the early SRAM clock serves
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend sram_inputs $pin
    }
  }
}
report_checks -path_delay min -scenes func_fast -to $sram_inputs -format end -group_path_count 2000 -digits 1 > $prefix.sram_hold.rpt
report_checks -path_delay max -scenes func_slow -to $sram_inputs -format end -group_path_count 2000 -digits 1 > $prefix.sram_setup.rpt

# Ports and scenes against their floors
set handle [open $prefix.ports.txt w]
puts $handle [port_slacks]
close $handle
scene_report cts $prefix
