# Spare cell clusters for metal-only fixes

source [file dirname [info script]]/load.tcl
open_stage 3_tapcell

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set pitch [ord::microns_to_dbu $spare_pitch]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Macros with their keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {![llength $macros]} {
  error "no macros found"
}

# Standard-cell regions: the band above the macro row, and the columns
# beside and between the macros (the west strip, the channels and the east
# column). Macros that overlap in x, such as stacked banks, form one column.
set row_top [tcl::mathfunc::max {*}[lmap box $macros { lindex $box 3 }]]
set regions [list [list north [$core xMin] $row_top [$core xMax] [$core yMax]]]
set spans {}
foreach box [lsort -integer -index 0 $macros] {
  lassign $box x0 y0 x1 y1
  if {[llength $spans] && $x0 < [lindex $spans end 1]} {
    lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
  } else {
    lappend spans [list $x0 $x1]
  }
}
set left [$core xMin]
# A channel counts if its macros stand at least channel_min apart
set min_width [ord::microns_to_dbu [expr {$channel_min - 2 * $macro_halo}]]
foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
  lassign $span x0 x1
  if {$x0 - $left >= $min_width} {
    lappend regions [list column $left [$core yMin] $x0 $row_top]
  }
  set left $x1
}

# Cluster centres: each region is cut into cells of about one pitch, and a
# cluster stands at the centre of each
set centres {}
foreach region $regions {
  lassign $region kind x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend centres [list $region \
        [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / $columns)}] \
        [expr {$y0 + round(($j + 0.5) * ($y1 - $y0) / $rows)}]]
    }
  }
}
puts "spare clusters: [llength $centres] in [llength $regions] regions"

# Cells already in the rows (taps and end caps)
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {y x0 x1} {
  global taken
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return [lindex $span 1]
      }
    }
  }
  return -1
}

# Row pieces that lie inside a region, nearest to a height first
proc pieces_near {region y} {
  global block
  lassign $region kind x0 y0 x1 y1
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {$right - $left <= 0 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pieces [list [expr {abs($middle - $y)}] $row $left $right]
  }
  lsort -integer -index 0 $pieces
}

# The pclk spares stand in the clusters over the APB registers
lassign [lmap value $spare_pclk_box { ord::microns_to_dbu $value }] box_x0 box_y0 box_x1 box_y1

set spares {}
set tie_nets {}
set clock_net(clk) [[$block findBTerm clk] getNet]
set clock_net(pclk) [[$block findBTerm pclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set worst_share 0
set cluster 0
foreach centre $centres {
  lassign $centre region x y
  set id [format %02d $cluster]
  set in_box [expr {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1}]

  # Cells of the cluster
  set cells {}
  foreach {master count kind} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${id}_$kind$index
      set clock clk
      if {$kind eq "dff" && $index == 1 && $in_box} {
        set name spare_${id}_pdff0
        set clock pclk
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "cannot create $name of $master"
      }
      lappend cells [list [[$inst getMaster] getWidth] $inst $clock]
    }
  }
  set width [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]]

  # Fewest rows in which no row loses more than its share
  set pieces [pieces_near $region $y]
  set row_count 0
  for {set count 1} {$count <= 3} {incr count} {
    set shortest [tcl::mathfunc::min {*}[lmap piece [lrange $pieces 0 $count-1] {
      expr {[lindex $piece 3] - [lindex $piece 2]}
    }]]
    if {double($width) / $count <= $spare_row_share * $shortest} {
      set row_count $count
      break
    }
  }
  if {!$row_count} {
    error "cluster $id does not fit in three rows near [microns $x], [microns $y]"
  }
  set pieces [lsort -integer -index 0 [lmap piece [lrange $pieces 0 $row_count-1] {
    list [[[lindex $piece 1] getBBox] yMin] {*}[lrange $piece 1 end]
  }]]

  # Widest cells first, each into the emptiest row
  set loads [lrepeat $row_count 0]
  set lines [lrepeat $row_count {}]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    set emptiest 0
    for {set row 1} {$row < $row_count} {incr row} {
      if {[lindex $loads $row] < [lindex $loads $emptiest]} {
        set emptiest $row
      }
    }
    lset loads $emptiest [expr {[lindex $loads $emptiest] + [lindex $cell 0]}]
    lset lines $emptiest end+1 $cell
  }

  # Each row's cells side by side about the centre, stepping over taps
  foreach piece $pieces load $loads line $lines {
    lassign $piece row_y row left right
    set share [expr {double($load) / ($right - $left)}]
    set worst_share [expr {max($worst_share, $share)}]
    set origin [[$row getBBox] xMin]
    set cursor [expr {$x - $load / 2}]
    set cursor [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
    foreach cell $line {
      lassign $cell cell_width inst
      while {[set next [overlaps $row_y $cursor [expr {$cursor + $cell_width}]]] >= 0} {
        set cursor $next
      }
      if {$cursor < $left || $cursor + $cell_width > $right} {
        error "[$inst getName] falls outside its row near [microns $cursor], [microns $row_y]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + $cell_width}]]
      set cursor [expr {$cursor + $cell_width}]
    }
  }

  # Inputs and flop data on the cluster's tie-low, outputs open; flops
  # on their clock ahead of the tree and on scan_en, chained later
  set low [odb::dbNet_create $block spare_${id}_low]
  lappend tie_nets $low
  foreach cell $cells {
    lassign $cell cell_width inst clock
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $low
    } elseif {[string match SDFH* $master]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net($clock)
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
    } elseif {![string match TIEHI* $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    lappend spares $inst
  }
  incr cluster
}

# Keep-outs, taps and SRAM pins
set clearance [ord::microns_to_dbu $spare_pin_clearance]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc apart {box others gap} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $gap && $a0 - $gap < $x1 && $y0 < $b1 + $gap && $b0 - $gap < $y1} {
      return 0
    }
  }
  return 1
}
foreach inst $spares {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![apart $corners $macros 0]} {
    error "[$inst getName] lies in a macro keep-out"
  }
  if {![apart $corners $pin_boxes $clearance]} {
    error "[$inst getName] is within $spare_pin_clearance um of an SRAM pin"
  }
}

# Spares are held as placed, and repair leaves them and their ties alone
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Summary
set area 0
set counts {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  dict incr counts [$master getName]
}
dict for {master count} $counts {
  puts [format "spare %-24s %4d" $master $count]
}
puts [format "spares: %d cells, %.1f um2, largest row share %.0f%%" [llength $spares] \
  [expr {$area / 1e6}] [expr {100 * $worst_share}]]

save_stage 3_1_spares
