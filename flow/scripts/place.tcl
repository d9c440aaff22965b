# Detailed placement, the port gate branch and timing repair on the four scenes

source [file dirname [info script]]/load.tcl
source $flow_dir/scripts/port_gate.tcl
open_stage 5_1_global
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement

# Port buffers first: sign-off wants a buffer on every switching port, and
# they keep the port timing apart from the placement inside
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over an input held by case analysis, and test_mode is
# held in both modes
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer -net_name test_mode_buffered

# Timing repair removes buffers it finds needless, port buffers among them,
# so they are held from here on
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    lappend port_buffers [get_cells -of_objects $pin]
  }
}
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"

# The ports' gate term gets its own branch from the synchroniser
port_gate_split
detailed_placement

estimate_parasitics -placement
puts [timing_figures before_repair]
endpoint_classes before_repair $reports/5_2_place_unrepaired.classes.txt
repair_design
detailed_placement

# Setup on every scene, then the ten ports against release 1.0 with the
# register reset tree held. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
puts "ports before their repair:\n[port_slacks]"
repair_ports $port_setup_margin
detailed_placement
improve_placement
check_placement -verbose

save_stage 5_2_place
write_verilog -remove_cells [list $tap_master] $results/placed.v

estimate_parasitics -placement
foreach mode $scene_modes {
  set_mode $mode
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
  if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints in $mode mode after placement"
  }
}
set_mode [lindex $scene_modes 0]

source $flow_dir/scripts/report.tcl
