# Slack at every clock gate's enable in the routed design, per scene

source flow/scripts/corners.tcl
read_db $results/final.odb
define_scenes
source_timing_hook
set_wire_values
read_constraints
read_spef $results/final.spef
puts [gate_enables final $reports/gate_enables.txt]
