# Layout picture from the latest DEF

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, signal and clock wiring; the power mesh would hide the rest at
# this scale
set options {}
foreach control {Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
