source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# A metal-only change on a routed database. The change file maps each new
# gate onto the nearest free spare cell and reconnects pins. No cell is
# added, moved or resized, and only the nets whose pins change lose their
# wires and are routed again, so the base layers stay as they are.
read_kit_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# SPARES
# A spare is free while none of its outputs has a net.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_free_spare {master x y} {
  set best ""
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![spare_is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $master is left"
  }
  return $best
}

# Takes a spare's inputs off its tie net. The spare and its tie net are
# don't-touch while unused, and the spare stays so once it is wired.
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      eco_touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
}

set eco_touched {}
proc eco_touch {net} {
  global eco_touched
  dict set eco_touched [$net getName] 1
}

# EDITS
# The loads of a register's output that its function reads: scan data
# inputs and spare cells left out.
proc functional_loads {register_pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $register_pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$register_pattern names [llength $found] registers, not one"
  }
  set net [[lindex $found 0] findITerm Q]
  set net [$net getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# One spare inverter between a net and one of its loads.
proc invert_at_load {load} {
  set block [ord::get_db_block]
  set net [$load getNet]
  lassign [iterm_point $load] x y
  set spare [nearest_free_spare sg13g2_inv_1 $x $y]
  release_spare $spare
  set output [odb::dbNet_create $block "eco_[$spare getName]"]
  [$spare findITerm A] connect $net
  $load disconnect
  $load connect $output
  [$spare findITerm Y] connect $output
  $spare setDoNotTouch 1
  eco_touch $net
  eco_touch $output
  puts "ECO: [$spare getName] inverts [$net getName] at [iterm_name $load]"
}

# ROUTING
# The edits run between the incremental global route's start and end, so
# that only the touched nets get new guides.
global_route -start_incremental
source $::env(ECO_CHANGES)
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $eco_touched] nets routed again: [join [dict keys $eco_touched] {, }]"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $::env(THREADS)

# CHECKS
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement after the ECO is not legal: $result"
}
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
set violations [router_violations $report_dir/eco_drc.rpt]
read_routed_parasitics
report_stage eco_trial
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/eco_hold.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
if {$violations > 0} {
  fail "the router leaves $violations violations, see $report_dir/eco_drc.rpt"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules, see $report_dir/eco_antenna.rpt"
}
