source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit_corners
# A pass reads one database and writes another, under one mode's
# constraints: by default the routed database into the final one. The
# chip's shift pass runs first, under the shift constraints, so that hold
# is repaired on the paths that only shift mode times.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
# A pass under other constraints than the flow's repairs hold alone: design
# rules and setup are the operating mode's, which the final pass repairs.
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints
cut_scan_crossings
add_sram_hold_margin [expr {!$hold_only}]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

read_routed_parasitics
report_stage ${eco_output}_start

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
# at its registers. Its driver is swapped for the next larger size. A
# register far from the others of its clock gate can end up alone on a leaf
# whose buffer stands by the rest (in run r04, 1,560 um of wire and 177 ps
# at the typical corner behind the largest buffer): such pins get a
# repeater of the largest size beside them, so that the long wire ends at
# one buffer input. (Half way along, the repeater was legalized far from
# the engines' clock pins in the spine in run r06.)
proc slow_clock_pins {limit} {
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
        dict lappend drivers [[$other getInst] getName] $pin
      }
    }
  }
  return $drivers
}

proc slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set found {}
  foreach name [dict keys [slow_clock_pins $limit]] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size] && $size < 16} {
      lappend found [list $name ${family}_[expr {$size == 1 ? 2 : $size * 2}]]
    }
  }
  return $found
}

proc add_clock_repeaters {limit} {
  set block [ord::get_db_block]
  dict for {name pins} [slow_clock_pins $limit] {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(?:buf|inv)_([0-9]+)$} $master -> size] && $size < 16} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [iterm_point [$block findITerm [get_full_name $pin]]] px py
      incr sum_x $px
      incr sum_y $py
    }
    set count [llength $pins]
    set location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
                    -buffer_name clock_repeater -net_name clock_repeater]
    puts "ECO: clock repeater [get_full_name $repeater] at $location for $count pins behind $name"
  }
}

# DESIGN RULES
# The pads' own pins carry the board's loads, beyond their Liberty limits,
# which no repair can change: violations are counted without them and
# without the ports.
proc violating_pins {report checks} {
  set block [ord::get_db_block]
  report_check_types {*}$checks -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} {
      continue
    }
    lappend pins [list $inst $pin]
  }
  return $pins
}

proc fixable_violations {} {
  return [llength [violating_pins [file join $::report_dir violations.rpt] {-max_slew -max_capacitance -max_fanout}]]
}

# OVERLOADED DRIVERS
# A buffer or inverter that repair left on a long wire can stay over its
# capacitance limit once the wire is extracted. It is swapped for the next
# larger size. Pad pins, whose loads are the board's, are left out.
proc overloaded_drivers {} {
  set found {}
  foreach violation [violating_pins [file join $::report_dir overloaded.rpt] -max_capacitance] {
    set inst [lindex $violation 0]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size] && $size < 16} {
      lappend found [list [$inst getName] ${family}_[expr {$size == 1 ? 2 : $size * 2}]]
    }
  }
  return $found
}

# SLOW MACRO INPUTS
# A small gate that drives an SRAM input over a long wire can miss the pin's
# slew limit on the extracted wires while design repair, which works on the
# routing estimate, leaves it (run r17: an o21ai_1 on a sample buffer's
# address, 0.68 ns against 0.60 at the slow corner). The net gets a buffer
# beside its driver, which takes the wire.
proc slow_macro_inputs {} {
  set found {}
  foreach violation [violating_pins [file join $::report_dir slow_inputs.rpt] -max_slew] {
    lassign $violation inst pin
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        lappend found [list [$net getName] [[$other getInst] getLocation]]
      }
    }
  }
  return [lsort -unique $found]
}

# RESET RECOVERY
# Timing repair leaves the recovery checks of the asynchronous resets to
# themselves, and the reset trees that design repair builds from small
# buffers can miss them (run r05: eight sg13g2_buf_1 in a row behind the
# core's reset synchronizer). The buffers and inverters on each late reset
# path are sized up: a size under 4 to 4, a 4 to 8. They are found on the
# extracted wires, before the round's incremental routing.
proc late_reset_buffers {margin} {
  set block [ord::get_db_block]
  set sized {}
  foreach end [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 500 \
                 -endpoint_path_count 1 -slack_max $margin] {
    # The pins run from the endpoint back to the clock source: the data
    # path ends at the register that launches it.
    foreach pin [lrange [[$end path] pins] 1 end] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(?:s?df|dl)} $master]} {
        break
      }
      if {[$iterm isOutputSignal] && [regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size] && $size < 8} {
        dict set sized [$inst getName] ${family}_[expr {$size < 4 ? 4 : 8}]
      }
    }
  }
  return $sized
}

proc size_up {sized} {
  dict for {name master} $sized {
    if {[catch {replace_cell $name $master} result] || !$result} {
      fail "reset buffer $name cannot be sized up: $result"
    }
  }
  return [dict size $sized]
}

# ROUNDS
# Each round applies the edits (the first round only) or repairs timing on
# the extracted wires, routes the touched nets again and extracts anew. A
# level can ask for more rounds while the routed setup slack stays under a
# floor, since the nets that a round routes again can lose what its repair
# gained.
if {![info exists eco_setup_floor]} {
  set eco_setup_floor 0.0
}
set rerouted 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [layout_state]
  set pins_before [net_state]
  set late_resets [late_reset_buffers $eco_setup_margin]
  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    source $flow_dir/$level/eco.tcl
  }
  if {$hold_only} {
    if {[sta::worst_slack -min] < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
  } else {
    if {[fixable_violations] > 0} {
      repair_design
    }
    foreach driver [overloaded_drivers] {
      if {[catch {replace_cell {*}$driver} result] || !$result} {
        fail "driver [lindex $driver 0] cannot be sized up: $result"
      }
      puts "ECO: driver [lindex $driver 0] sized up to [lindex $driver 1] for load"
    }
    foreach driver [slow_clock_drivers $clock_pin_slew] {
      if {[catch {replace_cell {*}$driver} result] || !$result} {
        fail "clock driver [lindex $driver 0] cannot be sized up: $result"
      }
      puts "ECO: clock driver [lindex $driver 0] sized up to [lindex $driver 1] for slew"
    }
    add_clock_repeaters $clock_pin_slew
    foreach entry [slow_macro_inputs] {
      lassign $entry net_name location
      set buffer [insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -location [lmap value $location {microns $value}]]
      puts "ECO: [get_full_name $buffer] drives $net_name into a macro input for slew"
    }
    puts "ECO: [size_up $late_resets] reset buffers sized up for recovery"
    if {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin} {
      repair_timing -setup -setup_margin $eco_setup_margin
      repair_timing -hold -hold_margin $eco_hold_margin
    }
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
  detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set_thread_count $::env(THREADS)
  filler_placement $fill_cells
  global_connect
  read_routed_parasitics
  report_stage ${eco_output}_round_$round
  if {$hold_only ? [sta::worst_slack -min] >= 0 :
      [sta::worst_slack -max] >= $eco_setup_floor && [sta::worst_slack -min] >= 0 && [fixable_violations] == 0
      && [dict size [slow_clock_pins $clock_pin_slew]] == 0} {
    break
  }
}

# CHECKS
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement after the ECO is not legal: $result"
}
check_supplies
set antennas [check_antennas -report_file $report_dir/${eco_output}_antenna.rpt]
set violations [router_violations $report_dir/${eco_output}_drc.rpt]

write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def
write_verilog $build_dir/$eco_output.v
write_verilog -include_pwr_gnd $build_dir/${eco_output}_power.v

# REPORTS
report_stage $eco_output
set channel [open $report_dir/$eco_output.rpt a]
puts $channel [format "ECO rounds       %12d" [expr {min($round, $eco_rounds)}]]
puts $channel [format "nets routed again %11d" $rerouted]
puts $channel [format "router violations %11d" $violations]
puts $channel [format "antenna faults   %12d" $antennas]
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/${eco_output}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/${eco_output}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_output}_limits.rpt
set sram_hold_short [report_sram_hold $report_dir/${eco_output}_sram_hold.rpt [expr {!$hold_only}]]

if {$violations > 0} {
  fail "the router leaves $violations violations, see $report_dir/${eco_output}_drc.rpt"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules, see $report_dir/${eco_output}_antenna.rpt"
}
if {$sram_hold_short > 0} {
  fail "the SRAM inputs' hold slack is under the SRAM margin at $sram_hold_short corners, see $report_dir/${eco_output}_sram_hold.rpt"
}
