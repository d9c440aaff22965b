# Phrae-PLP synthesis in gatesyn: gatesyn tools/synth.tcl RESULTS WORK THREADS

lassign $argv results work threads
file mkdir $results $work
set root [pwd]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Libraries: SS, LVT then SLVT, macros last because the first file sets the units
set cells {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
  SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib}
foreach vt {L SL} {
  foreach name $cells {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Every flop must have a scan twin for the swap after the floorplan:
# DFFHQN becomes SDFH, so DFFHQx4 and the falling-edge and latch cells are
# barred. DFFASRHQN stays for the two reset synchronisers, which are not
# scanned. Scan flops and clock gates come only from the swap and the RTL.
# The fractional-drive cells (xp) are allowed: their inverting gates take
# the place of an AND-OR and an inverter, which cut the netlist's cell area
# by 865 um2 at the same clock (run r08). Layout repair still keeps to the
# full-drive cells.
set_dont_use {*x1p*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}

# SLVT may take at most 32% of the cells. The price on the leaky twin of
# each cell is pinned at the tool's default, which keeps synthesis on LVT
# wherever a path has slack (under 2% SLVT on the full netlist). Raise it
# if the share check at the end of the run fails.
set_layout_estimate -figures {leak_price 0.04}

# Sources
set sources {}
set includes {}
set list [open $root/rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} {
    continue
  }
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend includes [string trimright $folder +]
  } elseif {[regexp {^-I\s*(.+)$} $line -> folder]} {
    lappend includes $folder
  } elseif {[string match rtl/macros/* $line] || [string match rtl/cells/* $line]} {
    continue
  } else {
    lappend sources $line
  }
}
close $list
set include_words {}
foreach folder $includes {
  lappend include_words -include $folder
}
read_rtl -top phrae_plp {*}$include_words {*}$sources

# Registers keep their RTL names and polarity, for the rtl check and eqcheck
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Functional mode constraints
read_sdc -read_dir /opt/signoff $root/constraints/phrae_plp.func.sdc

set_thread_count $threads
synthesize -stages $work/stages

# Reports
report_results > $work/results.txt
report_results
report_cell_usage > $work/cells.txt
report_estimate -path_count 4 > $work/estimate.txt
report_checks -path_count 30 -format end > $work/endpoints.txt
report_checks -path_count 10 > $work/paths.txt
report_check_types > $work/electrical.txt
report_self_check > $work/self_check.txt
write_register_record $work/registers.tsv

# SLVT share of the standard cells
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $total $share]
if {$share > 32.0} {
  error [format "SLVT share %.1f%% is over the 32%% limit" $share]
}

write_netlist $results/synth.v

# The netlist's SDC is the functional one with the shared file inlined,
# so that it stands alone beside the netlist.
proc inline_sources {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set folder [file dirname $path]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines [string trimright [inline_sources [file join $folder $name]] \n]
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}
set copy [open $results/synth.sdc w]
puts -nonewline $copy [inline_sources $root/constraints/phrae_plp.func.sdc]
close $copy
