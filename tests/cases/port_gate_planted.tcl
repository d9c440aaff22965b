# The port gate check on the placed database, then on a copy in memory
# with one port gated from the register reset tree's root again

source flow/scripts/corners.tcl
source $flow_dir/scripts/port_gate.tcl
read_db $::results/5_2_place.odb
port_gate_check
puts "check passed on the placed database"
set block [ord::get_db_block]
set root [$block findInst [lindex [port_gate_record root] 0]]
set net [[output_iterm $root] getNet]
# The eg0_valid gate's first input moved onto the root's output
lassign [trace_back [[$block findBTerm eg0_valid] getNet]] gate
set iterm [lindex [input_iterms $gate] 0]
$iterm disconnect
$iterm connect $net
if {[catch port_gate_check message]} {
  puts "planted case: $message"
} else {
  puts "planted case passed the check"
  exit 1
}
