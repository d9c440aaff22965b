# Leakage of the spare cells against the whole block, from the timer's power report at TT

source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $results/final.odb

# Port delays follow the built tree, as in the stages after placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# Block, by group
# Without an activity file the timer takes its default activity, which moves
# internal and switching power but not leakage. A tied spare input is a
# constant, so each spare leaks in the state it holds.
with_output_to_variable text {report_power -digits 6}
set groups [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
if {![dict exists $groups Total]} {
  error "no power totals in the report"
}

# Spare cells, by kind
set spares [get_cells spare_*]
with_output_to_variable text [list report_power -instances $spares -digits 9]
set kinds [dict create]
set count 0
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_\d+_([a-z]+)\d+$} $line -> internal switching leakage total kind]} {
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind {0 0.0 0.0}
    }
    lassign [dict get $kinds $kind] cells kind_leakage kind_total
    dict set kinds $kind [list [incr cells] [expr {$kind_leakage + $leakage}] [expr {$kind_total + $total}]]
    incr count
  }
}
if {$count != [llength $spares]} {
  error "power report lists $count of [llength $spares] spare cells"
}

puts [format "%-6s %5s %12s %12s" kind cells leakage_nW total_uW]
set spare_leakage 0.0
set spare_total 0.0
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] cells leakage total
  puts [format "%-6s %5d %12.2f %12.2f" $kind $cells [expr {$leakage * 1e9}] [expr {$total * 1e6}]]
  set spare_leakage [expr {$spare_leakage + $leakage}]
  set spare_total [expr {$spare_total + $total}]
}

set block_leakage [lindex [dict get $groups Total] 2]
set macro_leakage [lindex [dict get $groups Macro] 2]
set cell_leakage [expr {$block_leakage - $macro_leakage}]
puts [format "spares %d cells, leakage %.2f nW, total %.2f uW at default activity" $count \
  [expr {$spare_leakage * 1e9}] [expr {$spare_total * 1e6}]]
puts [format "block leakage %.2f uW (standard cells %.2f uW, macros %.2f uW)" \
  [expr {$block_leakage * 1e6}] [expr {$cell_leakage * 1e6}] [expr {$macro_leakage * 1e6}]]
puts [format "spare share of leakage: %.2f%% of the block, %.2f%% of the standard cells" \
  [expr {100 * $spare_leakage / $block_leakage}] [expr {100 * $spare_leakage / $cell_leakage}]]
