# INPUTS
# One mode and one corner a session, from the environment.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FLAT TIMING FAIL: missing input $path"
    exit 1
  }
  return $path
}

set top [input FLAT_TOP]
set report [input FLAT_REPORT]
set sdc [need_file [input FLAT_SDC]]
set libs [input FLAT_LIBS]
set netlists [input FLAT_NETLISTS]
# The top's SPEF, then INSTANCE=FILE for each instance of a hardened block.
set spefs [input FLAT_SPEF]

# DESIGN
foreach lib $libs {
  read_liberty [need_file $lib]
}
foreach netlist $netlists {
  read_verilog [need_file $netlist]
}
link_design $top

# PARASITICS
# A block's SPEF names its nets from the block down, so it is read under
# each instance of the block.
set annotated 0
foreach item $spefs {
  set split [string first = $item]
  if {$split < 0} {
    read_spef [need_file $item]
  } else {
    set instance [string range $item 0 [expr {$split - 1}]]
    if {[get_cells -quiet $instance] eq ""} {
      puts "FLAT TIMING FAIL: no instance $instance for its SPEF"
      exit 1
    }
    read_spef -path $instance [need_file [string range $item [expr {$split + 1}] end]]
  }
  incr annotated
}

# CONSTRAINTS
# The clock tree is built, so the constraints propagate the clocks.
set ::clock_tree_built 1
read_sdc $sdc

# ANNOTATION
# A driver with no parasitics at all means a SPEF that does not match its
# netlist, or a block read without its SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  puts "FLAT TIMING FAIL: the annotation report reads otherwise than expected:\n$annotation"
  exit 1
}
# An output pin that drives nothing (an SRAM port's unused read data) has
# no wire to annotate, so only drivers with a load count.
set unannotated 0
set idle 0
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FLAT TIMING FAIL: the annotation report names $name, which the netlist does not have"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    incr idle
  } else {
    incr unannotated
  }
}
if {$idle + $unannotated != $listed} {
  puts "FLAT TIMING FAIL: the annotation report counts $listed drivers and lists [expr {$idle + $unannotated}]"
  exit 1
}

# RESULTS
# Constraints that name no clock would leave nothing timed and every slack
# unbounded.
if {[llength [all_clocks]] == 0} {
  puts "FLAT TIMING FAIL: $sdc defines no clock"
  exit 1
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]

set channel [open $report w]
puts $channel "top $top, constraints $sdc, $annotated SPEF files"
puts $channel [format "worst setup slack %9.3f ns, total %9.3f ns" $setup $setup_total]
puts $channel [format "worst hold slack  %9.3f ns, total %9.3f ns" $hold $hold_total]
puts $channel $annotation
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

puts [format "worst setup slack %9.3f ns, total %9.3f ns" $setup $setup_total]
puts [format "worst hold slack  %9.3f ns, total %9.3f ns" $hold $hold_total]
puts "drivers without parasitics $unannotated, partly without $partial, $idle more that drive nothing"
if {$setup > 1e20 || $hold > 1e20} {
  puts "FLAT TIMING FAIL: no path is timed"
  exit 1
}
if {$unannotated > 0} {
  puts "FLAT TIMING FAIL: $unannotated drivers have no parasitics, listed in $report"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL: negative slack, paths in $report"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
