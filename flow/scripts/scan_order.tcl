# Scan chains ordered leaf by leaf, once the clock tree is built

# The stitch after global placement walks each chain by location, before
# any tree exists, so about half of its hops join flops on two leaves of the
# tree. A hop from QN straight into SI meets hold at FF with some 15 ps when
# both flops share a leaf, and each ps by which the capturing leaf is later
# has to be bought with delay cells. Here every chain keeps its flops and
# its ends, and only the order inside it changes: the flops of one leaf are
# taken together, in the order the stitch gave them, and the leaves follow
# one another in the order of their flops' mean place along the chain.

set block [ord::get_db_block]

proc chain_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The scan inputs and port loads that a net reaches through buffers and
# inverter pairs. A scan input behind an odd number of inverters is an
# error, since the chain's sense would turn there.
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan input of [$inst getName] behind an odd number of inverters"
        }
        lappend loads [list flop $inst $iterm]
      }
      continue
    }
    set repeater [regexp {^(BUF|HB)} $master]
    set inverter [regexp {^(INV|CKINV)} $master]
    if {!$repeater && !$inverter} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    foreach load [chain_loads $next [expr {$inverted ^ $inverter}]] {
      if {[lindex $load 0] eq "port"} {
        lset load 2 $iterm
      }
      lappend loads $load
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm NULL]
  }
  return $loads
}

proc port_of_chain {block direction chain} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^scan_${direction}\\\\?\\\[(\\d+)\\\\?\\\]$" [$bterm getName] -> number] && $number == $chain} {
      return $bterm
    }
  }
  error "no scan_$direction port for chain $chain"
}

# Walk a chain from its scan_in port to its scan_out port
proc walk_chain {block chain} {
  set in_net [[port_of_chain $block in $chain] getNet]
  set out_name [[port_of_chain $block out $chain] getName]
  set loads [lsearch -all -inline -index 0 [chain_loads $in_net] flop]
  if {[llength $loads] != 1} {
    error "chain $chain: scan_in reaches [llength $loads] scan inputs"
  }
  set head [[lindex $loads 0 2] getNet]
  set flops {}
  set flop [lindex $loads 0 1]
  while {1} {
    lappend flops $flop
    set loads [chain_loads [[$flop findITerm QN] getNet]]
    set next [lsearch -all -inline -index 0 $loads flop]
    set port {}
    foreach load [lsearch -all -inline -index 0 $loads port] {
      if {[string match scan_out* [[lindex $load 1] getName]]} {
        lappend port $load
      }
    }
    if {[llength $next] == 1 && [llength $port] == 0} {
      set flop [lindex $next 0 1]
      continue
    }
    if {[llength $next] == 0 && [llength $port] == 1 && [[lindex $port 0 1] getName] eq $out_name} {
      return [list $head $flops [lindex $port 0 2]]
    }
    error "chain $chain: [$flop getName] leads to [llength $next] scan inputs and [llength $port] ports"
  }
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_wire {flops} {
  set wire 0
  set last [flop_centre [lindex $flops 0]]
  foreach flop $flops {
    set place [flop_centre $flop]
    set wire [expr {$wire + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
    set last $place
  }
  return [ord::dbu_to_microns $wire]
}

# Units keep a synchroniser's first stage right before the flop it feeds
proc chain_units {flops} {
  set units {}
  set count [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $flops $index]
    if {[regexp {(^|[/.])meta(\\?\[|\$|$)} [$flop getName]] && $index + 1 < $count} {
      lappend units [list $flop [lindex $flops [incr index]]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc leaf_order {units} {
  set position {}
  set members {}
  set index 0
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    set name [$leaf getName]
    dict lappend position $name $index
    dict lappend members $name $unit
    incr index
  }
  set keys {}
  dict for {name indices} $position {
    lappend keys [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $name]
  }
  set order {}
  foreach key [lsort -real -index 0 $keys] {
    foreach unit [dict get $members [lindex $key 1]] {
      lappend order {*}$unit
    }
  }
  return [list $order [dict size $position]]
}

proc leaf_changes {flops} {
  set changes 0
  set last ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

# Buffers left driving nothing once the scan inputs have moved
proc remove_idle_repeaters {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![chain_repeater $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

set chain_count 16
set scan_hops_before 0
set scan_hops_after 0
set released {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $block $chain] head flops tail
  lassign [leaf_order [chain_units $flops]] order leaves
  if {[llength $order] != [llength $flops]} {
    error "chain $chain: $leaves leaves hold [llength $order] flops, the chain [llength $flops]"
  }
  set before [leaf_changes $flops]
  set after [leaf_changes $order]
  incr scan_hops_before $before
  incr scan_hops_after $after
  puts [format "scan order chain %2d: %5d flops on %3d leaves, leaf changes %4d -> %4d, %6.0f -> %6.0f um between flops" \
    $chain [llength $flops] $leaves $before $after [chain_wire $flops] [chain_wire $order]]

  # Rewire: each SI on the QN of the flop before it, the port's driver on the last
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend released $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    lappend released $old
  }
}
puts "scan order: hops between leaves $scan_hops_before -> $scan_hops_after,\
  [remove_idle_repeaters $released] idle buffers removed"
