# CAPTURE PATHS BETWEEN CLOCK BRANCHES
# Flat, from the hand-off netlists and one corner's SPEF files. In capture
# the test clock muxes put clk_core on the band and SPI registers, so paths
# that operation times as crossings run within one clock between branches
# of the tree. The registers are sorted into the branches by the clocks that
# reach them under the operating constraints (the first session), and the
# worst setup and hold path between each pair of branches is reported under
# the shift constraints with scan_en low, which is a capture cycle (the
# second session). The SRAMs, whose ports lie in different branches, are
# left out. The worst paths between branches and across the engines' edge
# follow in full.
foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CAPTURE_NETLISTS) {
  read_verilog $netlist
}
link_design sqm_chip
set handoff $::env(CAPTURE_HANDOFF)
set corner $::env(CAPTURE_CORNER)
read_spef $handoff/sqm_chip/sqm_chip_$corner.spef
foreach instance {u_engine0 u_engine1} {
  read_spef -path $instance $handoff/sqm_engine/sqm_engine_$corner.spef
}
set ::clock_tree_built 1

# BRANCHES
if {$::env(CAPTURE_PHASE) eq "branches"} {
  read_sdc $::env(CAPTURE_FUNC_SDC)
  set channel [open $::env(CAPTURE_BRANCHES) w]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]] || [string match RM_* [get_property $cell ref_name]]} {
      continue
    }
    set cell [get_full_name $cell]
    set branch [get_full_name $clocks]
    if {$branch eq "clk_core" && [string match u_engine* $cell]} {
      set branch engines
    }
    puts $channel "$cell $branch"
  }
  close $channel
  exit 0
}

# PATHS
read_sdc $::env(CAPTURE_SHIFT_SDC)
# A capture cycle: the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set branches {}
set channel [open $::env(CAPTURE_BRANCHES)]
while {[gets $channel line] >= 0} {
  lassign $line cell branch
  dict lappend branches $branch $cell
}
close $channel
if {[dict size $branches] < 4} {
  puts "CAPTURE PATHS FAIL: only the branches [dict keys $branches] were found"
  exit 1
}

proc worst {check from to} {
  set paths [find_timing_paths -path_delay $check -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

set report [open $::env(CAPTURE_REPORT) w]
puts $report [format "%-10s %-10s %12s %12s" from to "setup (ns)" "hold (ns)"]
set worst_cross {}
set worst_edge {}
foreach from [lsort [dict keys $branches]] {
  foreach to [lsort [dict keys $branches]] {
    set row {}
    foreach check {max min} {
      set path [worst $check [dict get $branches $from] [dict get $branches $to]]
      if {$path eq ""} {
        lappend row "-"
        continue
      }
      set slack [get_property $path slack]
      lappend row [format %.3f $slack]
      set ends [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$from ne $to && (![dict exists $worst_cross $check] || $slack < [lindex [dict get $worst_cross $check] 0])} {
        dict set worst_cross $check $ends
      }
      if {"engines" in [list $from $to] && $from ne $to && (![dict exists $worst_edge $check]
          || $slack < [lindex [dict get $worst_edge $check] 0])} {
        dict set worst_edge $check $ends
      }
    }
    if {[lindex $row 0] ne "-" || [lindex $row 1] ne "-"} {
      puts $report [format "%-10s %-10s %12s %12s" $from $to {*}$row]
    }
  }
}
close $report
if {[dict size $worst_cross] < 2 || [dict size $worst_edge] < 2} {
  puts "CAPTURE PATHS FAIL: no path between branches or across the engines' edge"
  exit 1
}
# FULL PATHS
foreach {check ends} [list max [dict get $worst_cross max] min [dict get $worst_cross min] \
                           max [dict get $worst_edge max] min [dict get $worst_edge min]] {
  lassign $ends slack start end
  report_checks -path_delay $check -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded -digits 3 \
    >> $::env(CAPTURE_REPORT)
}
puts [exec cat $::env(CAPTURE_REPORT)]
