# Power grid from the M1 rails up to the M9 straps under the bumps

source [file dirname [info script]]/load.tcl
open_stage 3_1_spares

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps come in VDD and VSS pairs spread evenly over their pitch
proc pair_spacing {width pitch} {
  expr {$pitch / 2 - $width}
}

# Standard-cell rails and the local M5 and M6 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [pair_spacing $m5_width $m5_pitch] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [pair_spacing $m6_width $m6_pitch] -offset $m6_offset

# Coarse M7 mesh, shared with signals
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [pair_spacing $m7_width $m7_pitch] -offset [expr {$m7_pitch / 4}]

# M8 and M9 carry power only. The M9 pitch divides the bump pitch, and the
# offset puts VDD straps 2.5 um east and 7.5 um west of each bump column and
# VSS straps the other way round, so every pad covers two straps of its rail.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [pair_spacing $m8_width $m8_pitch] -offset [expr {$m8_pitch / 4}]
set column [lindex $bump_origin 0]
set first_vdd [expr {fmod($column + $m9_pitch / 4 - $core_margin, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [pair_spacing $m9_width $m9_pitch] -offset $first_vdd -starts_with POWER

# The kit's default vias break the cut spacing rules between M6 and M7
# and between M8 and M9, so those two connections get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: M5 straps across the horizontal M4 supply rails of each macro
define_pdn_grid -name macros -macro -cells [list $parity_master $log_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [pair_spacing $m5_width $m5_pitch] -offset [expr {$m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The supply enters at the bumps, not at block pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage 4_pdn
