# The port gate branch of the ready and valid outputs
#
# The ten ready and valid outputs are ANDed with the core reset level,
# which synthesis takes from the second stage of the core reset
# synchroniser through one gate (an AO32) and a chain of inverters. The same
# gate drives the synchronous reset of the core registers, so a repair of
# the ports rebuilt that shared tree (run s08). The split below gives the
# port gates a copy of the gate of their own, found by query, and the
# register reset tree is held while the ports are repaired.

set port_gate_ports {wb_tready delta_ready cp0_ready cp1_ready cp2_ready cp3_ready
  eg0_valid eg1_valid eg2_valid eg3_valid}
# The database keeps the brackets of flattened names escaped
set port_gate_synchroniser {^u_core_reset/stage\\?\[1\\?\]}
set port_gate_branch port_gate_root
set port_gate_file $::results/port_gate.txt

proc is_buffer_master {master} {
  set name [$master getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc is_inverter_master {master} {
  string match INV* [$master getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a net through buffers and inverters to the first other
# driver: {driver instance, inversions, buffers passed}
proc trace_back {net} {
  set inversions 0
  set passed {}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions $passed]
    }
    set inst [$driver getInst]
    if {![is_buffer_master [$inst getMaster]] || [llength [input_iterms $inst]] != 1} {
      return [list $inst $inversions $passed]
    }
    if {[is_inverter_master [$inst getMaster]]} {
      incr inversions
    }
    lappend passed $inst
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}

# The gate of each port and, for each of its inputs, the gate that the
# input comes from through buffers and inverters. Synthesis may merge the
# reset term into a wider gate (an OR3 at 1,000 ps), so any gate of two or
# more inputs will do.
proc port_gate_inputs {block} {
  set found {}
  foreach port $::port_gate_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port gate: no port $port"
    }
    lassign [trace_back [$bterm getNet]] gate inversions passed
    if {$gate eq "NULL" || [llength [input_iterms $gate]] < 2} {
      error "port gate: $port is not driven by a gate of two or more inputs"
    }
    set inputs {}
    foreach iterm [input_iterms $gate] {
      lassign [trace_back [$iterm getNet]] root inversions passed
      lappend inputs [list $iterm $root $inversions $passed]
    }
    dict set found $port [list $gate $inputs]
  }
  return $found
}

# Loads that a net reaches through buffers and inverters
proc tree_loads {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]] && [llength [input_iterms $inst]] == 1} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

# The root of the register reset tree: of the gates that read the
# synchroniser's second stage, the one that reaches the most loads
proc find_port_gate_root {block found} {
  set best {}
  set best_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [is_buffer_master [$inst getMaster]]} {
      continue
    }
    set reads 0
    foreach iterm [input_iterms $inst] {
      lassign [trace_back [$iterm getNet]] source
      if {$source ne "NULL" && [regexp $::port_gate_synchroniser [$source getName]]} {
        set reads 1
        break
      }
    }
    if {!$reads} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set count [tree_loads [$out getNet]]
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "port gate: no gate reads the synchroniser"
  }
  puts "port gate: register reset tree root [$best getName] reaches $best_count loads"
  return $best
}

# The split: a copy of the root gate on the same input nets drives the ten
# port gates, through an inverter of its own where the old chain inverted.
# Buffers left without loads are removed.
proc port_gate_split {} {
  set block [ord::get_db_block]
  set found [port_gate_inputs $block]
  set root [find_port_gate_root $block $found]
  set master [$root getMaster]

  # At 1,000 ps synthesis may already gate every port apart from the tree
  set readers 0
  dict for {port entry} $found {
    foreach input [lindex $entry 1] {
      set source [lindex $input 1]
      if {$source ne "NULL" && [$source getName] eq [$root getName]} {
        incr readers
      }
    }
  }
  if {$readers == 0} {
    set handle [open $::port_gate_file w]
    puts $handle "root [$root getName] [$master getName]"
    puts $handle "branch none"
    foreach port $::port_gate_ports {
      puts $handle "apart $port"
    }
    close $handle
    puts "port gate: no port's gate reads the register reset tree's root [$root getName], so no branch is split off"
    return
  }

  set branch [odb::dbInst_create $block $master $::port_gate_branch]
  $branch setLocation {*}[$root getLocation]
  $branch setOrient [$root getOrient]
  $branch setPlacementStatus PLACED
  foreach iterm [input_iterms $root] {
    [$branch findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set level [odb::dbNet_create $block port_gate_level]
  [output_iterm $branch] connect $level
  set level_n NULL
  set moved {}
  set chains {}
  dict for {port entry} $found {
    lassign $entry gate inputs
    foreach input $inputs {
      lassign $input iterm source inversions passed
      if {$source eq "NULL" || [$source getName] ne [$root getName]} {
        continue
      }
      if {$inversions % 2} {
        if {$level_n eq "NULL"} {
          set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] port_gate_inv]
          $inverter setLocation {*}[$root getLocation]
          $inverter setPlacementStatus PLACED
          [$inverter findITerm A] connect $level
          set level_n [odb::dbNet_create $block port_gate_level_n]
          [$inverter findITerm Y] connect $level_n
        }
        set target $level_n
      } else {
        set target $level
      }
      $iterm disconnect
      $iterm connect $target
      lappend moved "[$gate getName]/[[$iterm getMTerm] getName]"
      lappend chains {*}$passed
    }
  }
  set apart {}
  dict for {port entry} $found {
    set reads_root 0
    foreach input [lindex $entry 1] {
      set source [lindex $input 1]
      if {$source ne "NULL" && [$source getName] eq [$root getName]} {
        set reads_root 1
      }
    }
    if {!$reads_root} {
      lappend apart $port
    }
  }
  if {[llength $moved] + [llength $apart] != [llength $::port_gate_ports]} {
    error "port gate: [llength $moved] port gate inputs moved and [llength $apart] ports apart, [llength $::port_gate_ports] expected"
  }
  # Buffers of the old chain that now drive nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [lsort -unique $chains] {
      if {[$block findInst [$inst getName]] eq "NULL"} {
        continue
      }
      set out [[output_iterm $inst] getNet]
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
        set chains [lmap other $chains {expr {$other eq $inst ? [continue] : $other}}]
      }
    }
  }
  global_connect
  set handle [open $::port_gate_file w]
  puts $handle "root [$root getName] [$master getName]"
  puts $handle "branch $::port_gate_branch"
  puts $handle "inverter [expr {$level_n eq "NULL" ? "none" : "port_gate_inv"}]"
  puts $handle "removed $removed"
  foreach pin $moved {
    puts $handle "gate $pin"
  }
  foreach port $apart {
    puts $handle "apart $port"
  }
  close $handle
  puts "port gate: [$root getName] ([$master getName]) copied as $::port_gate_branch for [llength $moved] port gates, $removed idle buffers removed; gated apart already: [expr {[llength $apart] ? $apart : "none"}]"
}

# Cells of the combinational cone that drives a net, up to the registers
proc net_cone {net {depth 16}} {
  set cone [dict create]
  set pending [list $net 0]
  while {[llength $pending]} {
    lassign $pending net level
    set pending [lrange $pending 2 end]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    dict set cone [$inst getName] 1
    if {$level < $depth} {
      foreach iterm [input_iterms $inst] {
        lappend pending [$iterm getNet] [expr {$level + 1}]
      }
    }
  }
  return [dict keys $cone]
}

# Check that the register reset tree's root reaches none of the ten ports'
# cones and that the branch, where one was split off, still stands. The
# repairs may remap or clone a port's gate, so the whole cone is read.
proc port_gate_check {} {
  set block [ord::get_db_block]
  set root_name [lindex [port_gate_record root] 0]
  set branch [lindex [port_gate_record branch] 0]
  if {$branch ne "none" && [$block findInst $branch] eq "NULL"} {
    error "port gate: the branch $branch is gone"
  }
  foreach port $::port_gate_ports {
    set cone [net_cone [[$block findBTerm $port] getNet]]
    if {$root_name in $cone} {
      error "port gate: $port is gated from the register reset tree's root $root_name again"
    }
  }
}

# Ports that synthesis gates apart from the register reset tree's root
proc port_gate_apart {} {
  set handle [open $::port_gate_file]
  set lines [split [read $handle] \n]
  close $handle
  set ports {}
  foreach line $lines {
    if {[lindex $line 0] eq "apart"} {
      lappend ports [lindex $line 1]
    }
  }
  return $ports
}

proc port_gate_record {key} {
  set handle [open $::port_gate_file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq $key} {
      return [lrange $line 1 end]
    }
  }
  error "port gate: no $key in $::port_gate_file"
}

# Cells and nets of the register reset tree: the old root and the buffers
# and inverters that its output feeds, with their nets
proc port_gate_reset_tree {} {
  set block [ord::get_db_block]
  set root [$block findInst [lindex [port_gate_record root] 0]]
  if {$root eq "NULL"} {
    error "port gate: the register reset tree's root [lindex [port_gate_record root] 0] is gone"
  }
  set cells [list [$root getName]]
  set nets {}
  set pending [list [[output_iterm $root] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]] && [llength [input_iterms $inst]] == 1 &&
          [$inst getName] ni $cells} {
        lappend cells [$inst getName]
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return [list $cells $nets]
}

# Repair of the ten ports against release 1.0's slack. The repair-only
# budgets stand in their own file and are read into the functional mode
# alone; the specification's budgets are read again afterwards. While the
# ports are repaired, the register reset tree and every other cell outside
# the ten ports' fan-in cones are held: with a failing end the router sizes
# all cells together for slack and area, which took func_slow from +230 to
# +105 ps at placement when nothing was held.
proc repair_ports {margin} {
  port_gate_check
  lassign [port_gate_reset_tree] tree_cells tree_nets
  set block [ord::get_db_block]
  set cone [dict create]
  foreach cell [get_fanin -to [get_ports $::port_gate_ports] -flat -only_cells] {
    dict set cone [get_full_name $cell] 1
  }
  foreach name $tree_cells {
    dict unset cone $name
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cone [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set_dont_touch [get_nets $tree_nets]
  puts "port repair: [dict size $cone] cells in the ports' cones free; [llength $held] others held, among them the register reset tree ([llength $tree_cells] cells, [llength $tree_nets] nets)"
  set_mode func
  source $::flow_dir/repair_ports.sdc
  repair_timing -setup -setup_margin $margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  unset_dont_touch [get_nets $tree_nets]
  read_constraints
  port_gate_check
}

# Setup slack of the ten ports at SS, under the specification's budgets.
# Sign-off's timer counts an output budget from its reference register's
# late clock arrival and gives no reconvergence credit, where the router
# counts from the early arrival with the credit. That reads about 30 ps
# apart at SS, so the ports are read here as sign-off reads them. Before
# the tree the clocks are ideal and the budgets have no reference register.
proc port_slacks {} {
  set ideal [expr {![info exists ::clock_tree_built] || !$::clock_tree_built}]
  set ::sta_crpr_enabled 0
  set lines {}
  foreach port $::port_gate_ports {
    set path ""
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -scenes func_slow -sort_by_slack \
                 -group_path_count 10 -endpoint_path_count 10]
    foreach candidate $paths {
      if {[get_property $candidate endpoint_clock_pin] ni {NULL {}}} {
        set path $candidate
        break
      }
    }
    if {$path eq "" && $ideal} {
      set path [lindex $paths 0]
    }
    if {$path eq ""} {
      set ::sta_crpr_enabled 1
      error "port gate: no clocked path to $port at func_slow"
    }
    set spread 0.0
    if {!$ideal} {
      set reference [get_property $path endpoint_clock_pin]
      set spread [expr {[clock_arrival $reference func_slow] - [clock_arrival $reference func_slow clk early]}]
    }
    set start [get_full_name [get_property $path startpoint]]
    lappend lines [format "%-12s %8.1f  from %s" $port [expr {[get_property $path slack] + $spread}] $start]
  }
  set ::sta_crpr_enabled 1
  return [join $lines \n]
}

# Early clock for the core reset synchroniser's second stage
# Its level gates the ten outputs, whose budgets count from the mean
# register arrival, and its leaf arrives after the mean. Its clock pin moves
# to the tree net above it whose driver arrives nearest the target lead
# ahead of the mean, and never more than lead_max ahead, since sign-off
# holds every port register within 5% of the period of the mean. Its other
# loads, the register reset tree, are far from hold at such a lead.
proc sync_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::port_gate_synchroniser [$inst getName]]} {
      return $inst
    }
  }
  error "port gate: no synchroniser stage matches $::port_gate_synchroniser"
}

proc sync_clock_lead {} {
  set flop [sync_flop]
  set mean [mean_clock_arrival clk func_slow]
  expr {$mean - [clock_arrival [get_pins [$flop getName]/CLK] func_slow]}
}

proc sync_clock_tap {lead lead_max} {
  set flop [sync_flop]
  set clock [$flop findITerm CLK]
  set mean [mean_clock_arrival clk func_slow]
  set before [sync_clock_lead]
  set candidates {}
  set net [$clock getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] func_slow]
    lappend candidates [list $net [expr {$mean - $arrival}]]
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate net ahead
    if {$ahead > $lead_max} {
      continue
    }
    if {$best eq "" || abs($ahead - $lead) < abs([lindex $best 1] - $lead)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "port gate: no tree net above [$flop getName] arrives within $lead_max ps ahead of the mean"
  }
  set net [lindex $best 0]
  if {$net ne [$clock getNet]} {
    $clock disconnect
    $clock connect $net
  }
  puts [format "synchroniser clock on %s: %.1f ps ahead of the register mean before, its driver %.1f ps ahead" \
    [$net getName] $before [lindex $best 1]]
}
