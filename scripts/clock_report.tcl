# Insertion delay and skew of each clock in the routed design, and the lead of the SRAM clocks

source flow/scripts/corners.tcl
read_db $results/final.odb
define_scenes
source_timing_hook
set_wire_values
read_constraints
read_spef $results/final.spef
set block [ord::get_db_block]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Skew between registers that share a path, from the timer's own report
proc path_skew {clock corner} {
  with_output_to_variable text [list report_clock_skew -setup -clock $clock -scene $corner -digits 1]
  if {[regexp {([-0-9.]+) setup skew} $text -> skew]} {
    return $skew
  }
  return nan
}

puts [format "%-5s %-5s %9s %9s %9s %9s %9s %10s" clock corner registers min_ps mean_ps max_ps spread_ps path_skew]
set register_mean {}
foreach clock {clk pclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  foreach {corner scene} {slow func_slow fast func_fast} {
    set latencies [lmap pin $pins {clock_arrival $pin $scene $clock}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set register_mean $clock $corner [mean $latencies]
    puts [format "%-5s %-5s %9d %9.1f %9.1f %9.1f %9.1f %10s" $clock $corner [llength $pins] \
      $low [mean $latencies] $high [expr {$high - $low}] [path_skew $clock $scene]]
  }
}

# SRAM clock pins hang on the register tree ahead of the registers
puts ""
puts [format "%-45s %9s %9s %9s %9s" macro slow_ps lead_ps fast_ps lead_ps]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set slow [clock_arrival $pin func_slow]
  set fast [clock_arrival $pin func_fast]
  puts [format "%-45s %9.1f %9.1f %9.1f %9.1f" [$inst getName] \
    $slow [expr {[dict get $register_mean clk slow] - $slow}] \
    $fast [expr {[dict get $register_mean clk fast] - $fast}]]
}

# The core reset synchroniser's second stage is clocked ahead of the registers
puts ""
foreach inst [$block getInsts] {
  # Tie cells of the flop's pins take its name with a suffix
  if {[regexp {^u_core_reset/stage\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set pin [get_pins [$inst getName]/CLK]
    set slow [clock_arrival $pin func_slow]
    set fast [clock_arrival $pin func_fast]
    puts [format "%-45s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] \
      $slow [expr {[dict get $register_mean clk slow] - $slow}] \
      $fast [expr {[dict get $register_mean clk fast] - $fast}]]
  }
}
