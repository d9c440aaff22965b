# Detailed placement and timing repair at the slow corner

source [file dirname [info script]]/load.tcl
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

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage 5_2_place
write_verilog -remove_cells [list $tap_master] $results/placed.v

estimate_parasitics -placement
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints after placement"
}

source $flow_dir/scripts/report.tcl
