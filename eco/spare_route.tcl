# Metal-only ECO: bind the mapped gates to free spares, rewire them, and
# route the new connections with every other wire held in place

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl

set work $::env(ECO_WORK)
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The released layout is read from its DEF: the router's ECO mode on the
# database moves neighbouring wires, and the held wires below need a session
# of their own.
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc box_corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins that an earlier session found with no access point beside their
# released via, and so no tap
set tap_excluded {}
if {[file exists $work/tap_excluded.txt]} {
  set handle [open $work/tap_excluded.txt]
  set tap_excluded [split [string trim [read $handle]] \n]
  close $handle
}

# Nearest pin of a net to a point, as {distance iterm}; the spares' own pins
# are left out
proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] || [iterm_name $iterm] in $::tap_excluded} {
      continue
    }
    set length [distance [pin_xy $iterm] $point]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $iterm]
    }
  }
  return $best
}

# Free spares by kind: outputs open, every input on the cluster's tie
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# Gates to bind
source $::env(ECO_MAP)
set map $eco_map

set cut_pins {}
set emptied_ties {}
set changed_nets {}
set leaf_taps [dict create]
set record [open $work/bound.txt w]

foreach change [dict get $map registers] {
  set register [$block findInst [dict get $change instance]]
  set data_pin [$register findITerm [dict get $change data_pin]]
  set gates [dict get $change gates]

  # Output gate first, each gate next to the pin that it drives and to the
  # released nets that it reads
  set bound [dict create]
  set load_xy [dict create]
  dict set load_xy g0 [pin_xy $data_pin]
  foreach gate $gates {
    set id [dict get $gate id]
    set kind [dict get $gate kind]
    set best {}
    foreach spare [dict get $free $kind] {
      set cost [distance [pin_xy [$spare findITerm [dict get $gate output]]] [dict get $load_xy $id]]
      dict for {pin source} [dict get $gate inputs] {
        if {[dict exists $source nets]} {
          set point [pin_xy [$spare findITerm $pin]]
          set nearest {}
          foreach name [dict get $source nets] {
            set found [nearest_pin [$block findNet $name] $point]
            if {$found ne "" && ($nearest eq "" || [lindex $found 0] < $nearest)} {
              set nearest [lindex $found 0]
            }
          }
          set cost [expr {$cost + $nearest}]
        }
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spare]
      }
    }
    if {$best eq ""} {
      error "no free spare of kind $kind"
    }
    set spare [lindex $best 1]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
    dict set bound $id $spare
    dict for {pin source} [dict get $gate inputs] {
      if {[dict exists $source gate]} {
        dict set load_xy [dict get $source gate] [pin_xy [$spare findITerm $pin]]
      }
    }
    puts $record [format "%s %s %s %.1f" $id [$spare getName] [[$spare getMaster] getName] \
      [ord::dbu_to_microns [lindex $best 0]]]
  }

  # Each bound gate's inputs leave the tie, and its output gets a net
  foreach gate $gates {
    set spare [dict get $bound [dict get $gate id]]
    set output [$spare findITerm [dict get $gate output]]
    set net [odb::dbNet_create $block "eco_[$spare getName]_[dict get $gate output]"]
    $output connect $net
    dict set gate_net [dict get $gate id] $net
    lappend changed_nets $net
  }
  foreach gate $gates {
    set spare [dict get $bound [dict get $gate id]]
    dict for {pin source} [dict get $gate inputs] {
      set iterm [$spare findITerm $pin]
      set tie [$iterm getNet]
      lappend cut_pins [list [$tie getName] [iterm_name $iterm] {*}[box_corners [$iterm getBBox]]]
      $iterm disconnect
      if {[dict exists $source gate]} {
        $iterm connect [dict get $gate_net [dict get $source gate]]
        continue
      }
      # The released net of this polarity nearest to the pin
      set point [pin_xy $iterm]
      set best {}
      foreach name [dict get $source nets] {
        set net [$block findNet $name]
        set found [nearest_pin $net $point]
        if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
          set best [list {*}$found $net]
        }
      }
      lassign $best length tap net
      $iterm connect $net
      dict lappend leaf_taps [$net getName] [iterm_name $tap] [iterm_name $iterm]
      if {$net ni $changed_nets} {
        lappend changed_nets $net
      }
      puts $record [format "%s/%s %s tap %s %.1f" [dict get $gate id] $pin [$net getName] [iterm_name $tap] \
        [ord::dbu_to_microns $length]]
    }
  }

  # The register's data pin leaves its tie for the output gate
  set tie [$data_pin getNet]
  lappend cut_pins [list [$tie getName] [iterm_name $data_pin] {*}[box_corners [$data_pin getBBox]]]
  $data_pin disconnect
  $data_pin connect [dict get $gate_net g0]
}
close $record

# The edited layout, wires as released, for the splice
write_def $work/edited.def
set handle [open $work/cut_pins.txt w]
foreach cut $cut_pins {
  puts $handle $cut
}
close $handle
set handle [open $work/changed_nets.txt w]
foreach net $changed_nets {
  puts $handle [$net getName]
}
close $handle

# Held wires
# Every other net's wires become special shapes of their own net, so that
# the router keeps them as they are and routes only the changed nets. Vias
# onto the pins that left a tie are dropped.
proc hold_wire {net owner drop_vias tap_boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $owner ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set x [expr {[$shape xMin] - [$bounds xMin]}]
      set y [expr {[$shape yMin] - [$bounds yMin]}]
      set on_pin 0
      foreach drop $drop_vias {
        lassign $drop dx0 dy0 dx1 dy1
        if {$x >= $dx0 && $x <= $dx1 && $y >= $dy0 && $y <= $dy1} {
          set on_pin 1
        }
      }
      if {$on_pin} {
        continue
      }
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set dropped 0
      foreach tap $tap_boxes {
        lassign $tap name tx0 ty0 tx1 ty1
        if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0 && [$layer getRoutingLevel] <= 2} {
          if {[$layer getType] eq "CUT"} {
            lappend ::tap_cuts [list $name $x0 $y0 $x1 $y1]
          }
          set dropped 1
          break
        }
      }
      if {!$dropped} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# Pins that left a tie lose the tie's vias onto them. A tie left with no pin
# to drive loses its wires.
set drop_by_net [dict create]
foreach cut $cut_pins {
  dict lappend drop_by_net [lindex $cut 0] [lrange $cut 2 5]
}
foreach name [lsort -unique [lmap cut $cut_pins { lindex $cut 0 }]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend emptied_ties $name
  }
}

# A released net that gains a pin is routed from its tap alone. Its other
# pins and its wires move to a shadow net in this session, so that they
# stay in place as one net; its shapes on M1, V1 and M2 over the tap are
# left out, since the router reaches the tap afresh. The splice keeps the
# released wires, so a new via onto a tap must not come near a released
# one: such a tap is left out and the stage runs again.
set held 0
set shapes 0
set tap_cuts {}
set shadow_of [dict create]
set changed_names [lmap net $changed_nets { $net getName }]
dict for {name pins} $leaf_taps {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    error "net $name has a port: choose another tap"
  }
  set shadow [odb::dbNet_create $block "eco_shadow_$held"]
  dict set shadow_of [$shadow getName] $name
  set drops {}
  foreach iterm [$net getITerms] {
    if {[iterm_name $iterm] ni $pins} {
      $iterm disconnect
      $iterm connect $shadow
    } elseif {![string match spare_* [[$iterm getInst] getName]]} {
      lappend drops [list [iterm_name $iterm] {*}[box_corners [$iterm getBBox]]]
    }
  }
  incr shapes [hold_wire $net $shadow {} $drops]
  $shadow setSpecial
  incr held
}

# Held wires
# Every other net's wires become special shapes of their own net, so that
# the router keeps them as they are and routes only the changed nets
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed_nets} {
    continue
  }
  set drops [expr {[dict exists $drop_by_net [$net getName]] ? [dict get $drop_by_net [$net getName]] : {}}]
  incr shapes [hold_wire $net $net $drops {}]
  $net setSpecial
  incr held
}
puts "held nets $held, shapes $shapes"

# Route on the fewest layers, from M2 up
set routed 0
foreach top $eco_top_layers {
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-$top
  global_route -verbose
  set report $work/route_$top.drc.rpt
  # A tap whose only access point is its released via stops the router.
  # The pin is named in the session's log; it is left out as a tap, and
  # the stage runs again (exit 3).
  if {[catch {detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top -verbose 1} message]} {
    set handle [open $::env(ECO_LOG)]
    set found [regexp {No access point for (\S+) } [read $handle] -> pin]
    close $handle
    set taps [concat {*}[lmap {name pins} $leaf_taps { lmap {tap input} $pins { set tap } }]]
    if {$found && [string map {\\ {}} $pin] in [lmap tap $taps { string map {\\ {}} $tap }]} {
      set handle [open $work/tap_excluded.txt a]
      puts $handle [lindex $taps [lsearch -exact [lmap tap $taps { string map {\\ {}} $tap }] [string map {\\ {}} $pin]]]
      close $handle
      puts "tap $pin has no access point: left out, run again"
      exit 3
    }
    error $message
  }
  # Markers among held shapes alone, or between a released net and its own
  # shadow, come from this session's split of one net and are not counted
  set violations 0
  set ignored 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach marker [lrange [split [regsub -all {violation type:} [read $handle] \x01] \x01] 1 end] {
      set type [string trim [lindex [split $marker \n] 0]]
      set raw [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $marker] { set name }]]
      set nets [lsort -unique [lmap name $raw { expr {[dict exists $shadow_of $name] ? [dict get $shadow_of $name] : $name} }]]
      set touched [llength [lmap name $raw { expr {$name in $changed_names ? $name : [continue]} }]]
      if {$touched == 0 || ($type eq "Short" && [llength $nets] == 1)} {
        incr ignored
      } else {
        incr violations
      }
    }
    close $handle
  }
  set open_nets 0
  foreach net $changed_nets {
    if {[$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts "route up to $top: $violations violations, $open_nets nets without wires, $ignored markers of the split"
  if {$violations == 0 && $open_nets == 0} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "the ECO nets did not route clean up to [lindex $eco_top_layers end]"
}

# New vias near the released ones on each tap
set cut_gap [ord::microns_to_dbu $tap_cut_gap]
dict for {name pins} $leaf_taps {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [[$block findNet $name] getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set bounds [$via getBBox]
    set x [expr {[$shape xMin] - [$bounds xMin]}]
    set y [expr {[$shape yMin] - [$bounds yMin]}]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] ne "CUT"} {
        continue
      }
      set x0 [expr {$x + [$box xMin]}]
      set y0 [expr {$y + [$box yMin]}]
      set x1 [expr {$x + [$box xMax]}]
      set y1 [expr {$y + [$box yMax]}]
      foreach cut $tap_cuts {
        lassign $cut tap cx0 cy0 cx1 cy1
        if {$tap ni $pins || [list $x0 $y0 $x1 $y1] eq [list $cx0 $cy0 $cx1 $cy1]} {
          continue
        }
        if {$x0 < $cx1 + $cut_gap && $x1 > $cx0 - $cut_gap && $y0 < $cy1 + $cut_gap && $y1 > $cy0 - $cut_gap} {
          set handle [open $work/tap_excluded.txt a]
          puts $handle $tap
          close $handle
          puts "tap $tap gets a new via beside its released one: left out, run again"
          exit 3
        }
      }
    }
  }
}
set handle [open $work/top_layer.txt w]
puts $handle $top
close $handle
write_def $work/routed.def
set handle [open $work/emptied_ties.txt w]
foreach name $emptied_ties {
  puts $handle $name
}
close $handle
