# Boxes of the ECO's new cells and of the nets it routed again, in the
# final layout, for the record of which DRC windows drew them

source [file dirname [info script]]/../flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/final.odb
set block [ord::get_db_block]

proc microns {box} {
  format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

set released [dict create]
set handle [open $results/released_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set released $name 1
}
close $handle

set output [open $reports/eco_changes.txt w]
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [dict exists $released [$inst getName]]} {
    continue
  }
  puts $output "cell [$inst getName] [microns [$inst getBBox]]"
  incr cells
}

# A net's box is that of its pins, which its route joins
set nets [dict create]
foreach file {eco_2_route.nets 8_eco.nets} {
  set handle [open $reports/$file]
  foreach name [split [string trim [read $handle]] \n] {
    dict set nets $name 1
  }
  close $handle
}
set count 0
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts $output [format "net %s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [expr {int($x0)}]] \
    [ord::dbu_to_microns [expr {int($y0)}]] [ord::dbu_to_microns [expr {int($x1)}]] [ord::dbu_to_microns [expr {int($y1)}]]]
  incr count
}
close $output
puts "ECO changes: $cells cells, $count nets"
