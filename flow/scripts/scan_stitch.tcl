# Stitch the scan chains by location, after global placement

# Chains 0 to 14 take the clk flops and chain 15 the pclk flops, so no chain
# crosses a domain. The clk flops are cut into 15 strips of equal count from
# west to east. Each strip is walked as a U: down its western half and back
# up its eastern half, so both ends of a chain lie near the north edge,
# where the scan pins are.
#
# SDFH has QN only and stores the complement of SI, so every stage inverts.
# QN drives the next SI directly and the functional nets are not touched.
# Flop i of a chain therefore sees scan_in inverted i times, and the port
# driver of scan_out is an inverter on chains of odd length, so that every
# chain repeats scan_in exactly L cycles later.

set block [ord::get_db_block]
set core_chains 15
set apb_chain 15

# Follow a net back through buffers, inverters and clock gates to a port
proc clock_source {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "cannot trace the clock back through [$inst getName] ($master)"
    }
    set net [$input getNet]
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Functional loads of a net, seen through buffers and inverters; scan
# inputs are left out because the stitch rewires them
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads PORT
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed; stitch after global placement"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock $inst
  set domain($inst) $clock
}

# Synchronisers
# plp_sync calls its first stage meta. That flop is followed in the chain by
# the one flop it feeds, so it never ends a chain and its output reaches
# nothing but the second stage.
set second_of {}
foreach inst [concat [dict get $flops clk] [dict get $flops pclk]] {
  if {![regexp {(^|[/.])meta(\\?\[|\$|$)} [$inst getName]]} {
    continue
  }
  set loads [loads_of [[$inst findITerm QN] getNet]]
  set next [lindex $loads 0]
  if {[llength $loads] != 1 || $next eq "PORT" || ![info exists domain([$next getInst])]
      || [[$next getMTerm] getName] ne "D"} {
    error "synchroniser stage [$inst getName] does not feed exactly one scan flop"
  }
  dict set second_of $inst [$next getInst]
}
set seconds [dict values $second_of]

# Order units (a flop, or the two stages of a synchroniser) as a U
proc order_units {units} {
  set xs [lsort -real [lmap unit $units { lindex [centre [lindex $unit 0]] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    if {$x < $middle} {
      lappend down [list $y $unit]
    } else {
      lappend up [list $y $unit]
    }
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $down] {
    lappend order {*}[lindex $entry 1]
  }
  foreach entry [lsort -real -increasing -index 0 $up] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

proc units_of {insts} {
  global second_of seconds
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Strips of the clk flops, west to east, of equal flop count
set units [lsort -real -index 0 [lmap unit [units_of [dict get $flops clk]] {
  list [lindex [centre [lindex $unit 0]] 0] $unit
}]]
set total [llength [dict get $flops clk]]
set strips {}
set strip {}
set taken 0
foreach entry $units {
  set unit [lindex $entry 1]
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= $total * ([llength $strips] + 1) / $core_chains && [llength $strips] < $core_chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# Scan ports by chain number
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} [$bterm getName] -> direction chain]} {
    set port($direction,$chain) $bterm
  }
}

# Strips go to the core chains in the west-to-east order of their scan_in pins
proc pin_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set core_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_order [list [pin_x $port(in,$chain)] $chain]
}
set core_order [lmap entry [lsort -real -index 0 $core_order] { lindex $entry 1 }]

set chains {}
foreach chain $core_order strip $strips {
  dict set chains $chain [order_units $strip]
}
dict set chains $apb_chain [order_units [units_of [dict get $flops pclk]]]

# Input side: the port, then QN of each flop into SI of the next
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Output side: the cell that drives the scan_out port becomes a buffer or
# an inverter on the last QN. The constant that synthesis tied to the port
# goes, and so does its tie cell once it drives nothing else.
proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc drive_port {bterm net invert} {
  set port_net [port_net $bterm]
  set master [[ord::get_db] findMaster [expr {$invert ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set cell [$driver getInst]
    set tied [[$cell findITerm A] getNet]
    [$cell findITerm A] disconnect
    $cell swapMaster $master
    remove_tie $tied
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set cell [odb::dbInst_create [ord::get_db_block] $master "scan_out_driver_[$bterm getId]"]
    [$cell findITerm Y] connect $port_net
  }
  [$cell findITerm A] connect $net
  $cell setLocation {*}[[[driver_of $net] getInst] getLocation]
  $cell setPlacementStatus PLACED
}

set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set order [dict get $chains $chain]
  set previous [port_net $port(in,$chain)]
  set length 0
  set wire 0
  set last_place [lrange [centre [lindex $order 0]] 0 1]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set previous [[$inst findITerm QN] getNet]
    set place [centre $inst]
    set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    set last_place $place
    incr length
  }
  drive_port $port(out,$chain) $previous [expr {$length % 2}]
  puts [format "scan chain %2d: %-4s %5d flops, %7.0f um between flops" $chain \
    [expr {$chain == $apb_chain ? "pclk" : "clk"}] $length [ord::dbu_to_microns $wire]]
}
puts "scan stitch: [dict size $second_of] synchronisers kept in order"

# The swap put every SE straight on scan_en. Timing-driven global placement
# may already have buffered it; if the largest fanout below is still in the
# thousands, the next stage must run repair_design before timing repair so
# that scan_en gets its buffer tree.
set scan_pins 0
set widest 0
set nets [list $scan_enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr scan_pins
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "scan_en reaches $scan_pins SE pins, largest fanout $widest"
