source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
cut_scan_crossings
add_sram_hold_margin
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

read_routed_parasitics
report_stage eco_start

# STATE BEFORE THE EDITS
# Nets whose pins change or whose cells move or change size lose their
# wires and are routed again.
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

proc touched_nets {before pins_before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name state} [layout_state] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      dict set touched [$net getName] 1
    }
  }
  return [dict keys $touched]
}

# CLOCK SLEW
# A leaf of the tree whose wire runs round the SRAMs can leave a slow edge
# at its registers. Its driver is swapped for the next larger size.
proc slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] 1
      }
    }
  }
  set found {}
  foreach name [dict keys $drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size] && $size < 16} {
      lappend found [list $name ${family}_[expr {$size == 1 ? 2 : $size * 2}]]
    }
  }
  return $found
}

# ROUNDS
# Each round applies the edits (the first round only) or repairs timing on
# the extracted wires, routes the touched nets again and extracts anew.
set rerouted 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [layout_state]
  set pins_before [net_state]
  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    source $flow_dir/$level/eco.tcl
  }
  if {[limit_violations] > 0} {
    repair_design
  }
  foreach driver [slow_clock_drivers $clock_pin_slew] {
    if {[catch {replace_cell {*}$driver} result] || !$result} {
      fail "clock driver [lindex $driver 0] cannot be sized up: $result"
    }
    puts "ECO: clock driver [lindex $driver 0] sized up to [lindex $driver 1] for slew"
  }
  if {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement

  set touched [touched_nets $before $pins_before]
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: round $round routes [llength $touched] nets again"
  incr rerouted [llength $touched]
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set_thread_count $::env(THREADS)
  filler_placement $fill_cells
  global_connect
  read_routed_parasitics
  report_stage eco_round_$round
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [limit_violations] == 0
      && [llength [slow_clock_drivers $clock_pin_slew]] == 0} {
    break
  }
}

# CHECKS
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement after the ECO is not legal: $result"
}
check_supplies
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
set violations [router_violations $report_dir/eco_drc.rpt]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# REPORTS
report_stage final
set channel [open $report_dir/final.rpt a]
puts $channel [format "ECO rounds       %12d" [expr {min($round, $eco_rounds)}]]
puts $channel [format "nets routed again %11d" $rerouted]
puts $channel [format "router violations %11d" $violations]
puts $channel [format "antenna faults   %12d" $antennas]
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt

if {$violations > 0} {
  fail "the router leaves $violations violations, see $report_dir/eco_drc.rpt"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules, see $report_dir/eco_antenna.rpt"
}
