# Flat copy of the patched RTL's netlist, named as the layout names its cells

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design phrae_plp
write_verilog $::env(ECO_FLAT)
