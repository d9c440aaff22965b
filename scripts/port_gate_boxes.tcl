# Boxes of the port gate branch in the final layout, for the DRC draws'
# record: its cells, and each of its nets as the box of its pins
# (cell|net NAME X0 Y0 X1 Y1, um)

source flow/scripts/corners.tcl
source flow/scripts/port_gate.tcl
read_db $results/final.odb
set block [ord::get_db_block]

proc um {value} {
  format %.3f [expr {$value / 1000.0}]
}

set lines {}
set root [$block findInst $port_gate_branch]
if {$root eq "NULL"} {
  error "no $port_gate_branch in the final layout"
}
set cells [list $root]
set pending [list [[output_iterm $root] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set box [odb::Rect]
  set first 1
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$first} {
      set box $pin
      set first 0
    } else {
      $box merge $pin
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend cells $inst
    if {[is_buffer_master [$inst getMaster]]} {
      lappend pending [[output_iterm $inst] getNet]
    }
  }
  lappend lines "net [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach inst $cells {
  set box [$inst getBBox]
  lappend lines "cell [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set handle [open $reports/port_gate_boxes.txt w]
puts $handle [join $lines \n]
close $handle
puts "port gate branch: [llength $cells] cells, [expr {[llength $lines] - [llength $cells]}] nets"
