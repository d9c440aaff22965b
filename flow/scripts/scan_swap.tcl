# Replace plain flops by scan flops, after the floorplan

# ASAP7's SDFH stores the complement of the selected input and drives it on
# QN, exactly as DFFHQN does with D, so D, CLK and QN move across unchanged
# and the functional netlist keeps its polarity. swapMaster refuses masters
# with different pin counts, so each flop is rebuilt under its own name.
# Only DFFHQN has a twin here: the reset synchronisers use DFFASRHQN and stay.
# Until the chains are stitched each SI takes the flop's own QN, so no input
# is left open in the netlists written between the two steps.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to drive the scan flops"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[string match DFF* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  # Connections, place and parent of the plain flop
  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # Same name, new master
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, [llength $plain] left plain"
foreach name $plain {
  puts "  plain $name"
}
