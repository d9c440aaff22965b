# One unit of Phrae-PLP for its equivalence check:
# gatesyn tools/eqcheck/unit_synth.tcl UNIT SOURCE_LIST NETLIST STAGES THREADS

lassign $argv unit source_list netlist stages threads
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Libraries as in the block's synthesis
set cells {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
  SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib}
foreach vt {L SL} {
  foreach name $cells {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set_dont_use {*x1p*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}

set list [open $source_list]
set sources [split [string trim [read $list]] \n]
close $list
read_rtl -top $unit {*}$sources

# Registers keep their RTL names, which the check takes as hints
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
synthesize -period 1000 -stages $stages
report_results
write_netlist $netlist
