# Power of a routed layout at TT from the activity of every net

source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(ARMED_POWER_DEF)

# Clocks and port loads of functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARMED_POWER_SPEF)

# Activity of each net, given to every pin on it. The clocks are propagated,
# so a gated clock pin keeps its simulated activity instead of its clock's.
source $::env(ARMED_POWER_ACTIVITY)
set annotated 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    continue
  }
  if {![info exists net_activity($name)]} {
    lappend missing $name
    continue
  }
  lassign $net_activity($name) density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated [llength $pins]
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists net_activity($name)]} {
    lassign $net_activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "ACTIVITY pins $annotated, nets without activity [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts "ACTIVITY missing $name"
}

# The router's own groups
report_power -digits 6

# Classes of sign-off's groups: the macros, then the cells with a clock on an
# output (tree buffers and gates), then the registers
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "CLASS macro [$inst getName]"
  }
}
foreach inst [all_registers -cells] {
  puts "CLASS register [string map {\\ {}} [get_full_name $inst]]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts "CLASS clock [string map {\\ {}} [get_full_name [$pin instance]]]"
  }
}

# Each cell
with_output_to_variable text {report_power -instances [get_cells *] -digits 9}
set table [open $::env(ARMED_POWER_INSTANCES) w]
puts $table $text
close $table
puts "INSTANCES [llength [get_cells *]]"
