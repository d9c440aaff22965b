# Placeholder top around the block's views at one corner, and each port's worst slack

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set corner $::env(CHECK_CORNER)

read_lef $tech_lef
read_lef $views/phrae_plp.lef

# The kit's cells serve only as the port drivers
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_liberty $views/phrae_plp_$corner.lib

read_verilog $work/top.v
link_design phrae_plp_top
read_sdc $work/top_$corner.sdc

# Inputs end at the block's pins, outputs at the top's ports
proc worst_slack {pin side} {
  with_output_to_variable text [list report_checks -path_delay $side -to $pin -format end -digits 2]
  if {[regexp -line {^\S+(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $text -> slack]} {
    return $slack
  }
  return none
}

set table [open $work/slacks_$corner.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set end [get_pins u_block/$name]
  } else {
    set end $port
  }
  puts $table "$name\t[worst_slack $end max]\t[worst_slack $end min]"
}
close $table
