# INPUTS
proc fail {message} {
  puts "CLOCK STAGES FAIL: $message"
  exit 1
}

foreach name {STAGES_LIBS STAGES_NETLISTS STAGES_HANDOFF STAGES_CORNER STAGES_SDC STAGES_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set handoff $::env(STAGES_HANDOFF)
set corner $::env(STAGES_CORNER)
set chip_spef $handoff/sqm_chip/sqm_chip_$corner.spef
set engine_spef $handoff/sqm_engine/sqm_engine_$corner.spef
foreach file [concat $::env(STAGES_LIBS) $::env(STAGES_NETLISTS) [list $chip_spef $engine_spef $::env(STAGES_SDC)]] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

foreach lib $::env(STAGES_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(STAGES_NETLISTS) {
  read_verilog $netlist
}
link_design sqm_chip
set engines [lsort [lmap cell [get_cells -quiet -filter "ref_name == sqm_engine" *] {get_full_name $cell}]]
if {[llength $engines] == 0} {
  fail "no instance of sqm_engine in the netlist"
}
if {[catch {read_spef $chip_spef} message]} {
  fail "$chip_spef: $message"
}
foreach engine $engines {
  if {[catch {read_spef -path $engine $engine_spef} message]} {
    fail "$engine_spef on $engine: $message"
  }
}
set ::clock_tree_built 1
read_sdc $::env(STAGES_SDC)
if {[llength [get_clocks -quiet clk_core]] != 1} {
  fail "no clock clk_core in $::env(STAGES_SDC)"
}

# ARRIVALS
# A pin's clocks are asked for before its arrival anywhere in this script,
# because asking for the arrival property ahead of any search crashes this
# build of STA.
proc late_arrival {pin {edge rise}} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "STA leaves the late arrival of clk_core at [get_full_name $pin] undefined ($value)"
  }
  return $value
}

proc clock_node_arrival {pin inverted} {
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {$clocks ne "clk_core"} {
    fail "[get_full_name $pin] carries the clocks {$clocks}, not clk_core alone"
  }
  return [late_arrival $pin [expr {$inverted ? "fall" : "rise"}]]
}

# REGISTERS
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match RM_* $ref] || [string match *lgcp* $ref] || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  dict set registers [get_full_name $pin] [late_arrival $pin]
}

# PAD
set port_net [get_nets -quiet clk_core]
if {[llength $port_net] == 0} {
  fail "no net on the port clk_core"
}
set pad_inputs {}
foreach pin [get_pins -of_objects $port_net] {
  if {[get_property $pin direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]] == 1} {
    lappend pad_inputs $pin
  }
}
if {[llength $pad_inputs] != 1} {
  fail "[llength $pad_inputs] pad cells on the net of the port clk_core, one wanted"
}
set pad_input [lindex $pad_inputs 0]
set pad [get_cells -of_objects $pad_input]
set pad_output [get_pins -of_objects $pad -filter "direction == output"]
set pad_net [get_nets -quiet -of_objects $pad_output]
if {[llength $pad_net] == 0} {
  fail "the output of the pad [get_full_name $pad] drives no net"
}
sta::with_output_to_variable text {report_arrival -digits 4 [get_ports clk_core]}
if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> port_arrival]} {
  fail "no late arrival of clk_core at the port: $text"
}
set pad_input_arrival [clock_node_arrival $pad_input 0]
set pad_output_arrival [clock_node_arrival $pad_output 0]

# ENGINE BRANCH
# The branch is followed up from each engine's clock pin by the names that
# the chip's clock step gives its cells (engine_clock_buffer and
# engine_clock_delay_N), so a renamed cell ends it short of the tap.
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set drivers [lmap pin $drivers {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

set branch {}
set tap_net ""
foreach engine $engines {
  set pin [get_pins -quiet $engine/clk_core]
  if {[llength $pin] == 0} {
    fail "no pin clk_core on $engine"
  }
  set net [get_nets -quiet -of_objects $pin]
  set cells {}
  while {1} {
    set driver [expr {[llength $net] ? [net_driver $net] : ""}]
    if {$driver eq ""} {
      fail "the clock net above $engine/clk_core has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^engine_clock_(buffer|delay_\d+)$} [get_full_name $cell]]} {
      break
    }
    set cells [linsert $cells 0 $cell]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {[llength $cells] == 0 || [get_full_name [lindex $cells end]] ne "engine_clock_buffer"} {
    fail "$engine/clk_core is not driven by engine_clock_buffer, no tap found"
  }
  if {$tap_net ne "" && [get_full_name $net] ne [get_full_name $tap_net]} {
    fail "the engines hang on two tree nets, [get_full_name $tap_net] and [get_full_name $net]"
  }
  set tap_net $net
  set tap_driver $driver
  set branch $cells
}

# WALK
# Breadth first from the pad's output, into the engines through their clock
# pins. A clock gate counts as a level like a buffer. Loads of any other
# kind (SRAMs, the test clock muxes) end the walk and are listed.
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner] == 0} {
        fail "no net inside [get_full_name $pin]"
      }
      lappend loads {*}[net_loads $inner]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set tap_name [get_full_name $tap_net]
set register_levels {}
set below_tap {}
set tree_cells {}
set net_levels {}
set net_inversions {}
set top_levels {}
set top_loads {}
set other_loads {}
set queue [list [list $pad_net 0 0 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level inverted under
  if {[get_full_name $net] eq $tap_name} {
    set under 1
  }
  dict set net_levels [get_full_name $net] $level
  dict set net_inversions [get_full_name $net] $inverted
  set in_top [expr {[lsearch -exact $engines [lindex [split [get_full_name $net] /] 0]] < 0}]
  if {$in_top} {
    dict lappend top_levels $level [list [net_driver $net] $inverted]
  }
  foreach pin [net_loads $net] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$in_top} {
      if {[lsearch -exact $engines [lindex [split $name /] 0]] >= 0} {
        set column "engine pins"
      } elseif {[dict exists $registers $name]} {
        set column registers
      } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $ref]} {
        set column cells
      } else {
        set column other
      }
      dict incr top_loads [list $level $column]
    }
    if {[dict exists $registers $name]} {
      dict set register_levels $name $level
      dict set below_tap $name $under
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $ref -> kind]} {
      dict set tree_cells [get_full_name $cell] [list $ref [expr {$level + 1}]]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] == 1} {
        lappend queue [list $next [expr {$level + 1}] [expr {$kind eq "inv" ? !$inverted : $inverted}] $under]
      }
    } else {
      dict incr other_loads $ref
    }
  }
}
set missed [lmap name [dict keys $registers] {expr {[dict exists $register_levels $name] ? [continue] : $name}}]
if {[llength $missed] > 0} {
  fail "[llength $missed] registers of clk_core lie off the walk from the pad through buffers and gates, [lindex $missed 0] first"
}
if {![dict exists $net_levels $tap_name]} {
  fail "the tap net $tap_name lies off the walk from the pad"
}
set tap_level [dict get $net_levels $tap_name]
set tap_arrival [clock_node_arrival $tap_driver [dict get $net_inversions $tap_name]]

# Engines' pins, taken at the first cells inside, because a hierarchical pin
# has no timing node once the design is linked flat.
set engine_pin_arrivals {}
set engine_pin_levels {}
foreach engine $engines {
  set inner [net_loads [get_nets -of_objects [get_pins $engine/clk_core]]]
  set inner [lmap pin $inner {expr {[string match $engine/* [get_full_name $pin]] ? $pin : [continue]}}]
  if {[llength $inner] == 0} {
    fail "nothing inside $engine loads its clock pin"
  }
  set outer [get_full_name [get_nets -of_objects [get_pins $engine/clk_core]]]
  set values [lmap pin $inner {clock_node_arrival $pin [dict get $net_inversions $outer]}]
  dict set engine_pin_arrivals $engine [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set engine_pin_loads $engine [lmap pin $inner {get_full_name $pin}]
  dict set engine_pin_levels $engine [dict get $net_levels $outer]
}

# GROUPS
set groups {}
dict for {name arrival} $registers {
  set level [dict get $register_levels $name]
  set engine [lsearch -inline -exact $engines [lindex [split $name /] 0]]
  if {$engine ne ""} {
    dict lappend groups "$engine own tree" [list [expr {$arrival - [dict get $engine_pin_arrivals $engine]}] \
      [expr {$level - [dict get $engine_pin_levels $engine]}]]
    dict lappend groups "engines from pad" [list [expr {$arrival - $pad_output_arrival}] $level]
    dict lappend groups "engines, all" [list $arrival $level]
    continue
  }
  if {[dict get $below_tap $name]} {
    dict lappend groups "top under tap net" [list [expr {$arrival - $tap_arrival}] [expr {$level - $tap_level}]]
  }
  dict lappend groups "top from tap" [list [expr {$arrival - $tap_arrival}] [expr {$level - $tap_level}]]
  dict lappend groups "top from pad" [list [expr {$arrival - $pad_output_arrival}] $level]
  dict lappend groups "top, all" [list $arrival $level]
}
set names [concat [lmap engine $engines {string cat $engine " own tree"}] \
  {"top under tap net" "top from tap" "top from pad" "engines from pad" "top, all" "engines, all"}]
foreach group $names {
  if {![dict exists $groups $group]} {
    fail "no registers in the group $group"
  }
}

proc summary {pairs} {
  set delays [lmap pair $pairs {lindex $pair 0}]
  set levels [lmap pair $pairs {lindex $pair 1}]
  return [list [llength $pairs] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
    [tcl::mathfunc::max {*}$levels] [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}]]
}

# REPORT
set channel [open $::env(STAGES_REPORT) w]
puts $channel "Generated by flow/clock_stages.tcl: late arrival of clk_core by stage, $corner corner, in ns."
puts $channel "Levels count the buffers, inverters and clock gates passed from the pad's output."
puts $channel ""

# Pad and tap
puts $channel "PAD"
puts $channel [format "%-24s %-36s %9s" point pin arrival]
puts $channel [format "%-24s %-36s %9.3f" "port" clk_core $port_arrival]
puts $channel [format "%-24s %-36s %9.3f" "pad input, board driver" [get_full_name $pad_input] $pad_input_arrival]
puts $channel [format "%-24s %-36s %9.3f" "pad output" [get_full_name $pad_output] $pad_output_arrival]
puts $channel ""

puts $channel "TAP"
puts $channel [format "%-24s %-36s %9s %16s" net driver arrival "levels from pad"]
puts $channel [format "%-24s %-36s %9.3f %16d" $tap_name [get_full_name $tap_driver] $tap_arrival $tap_level]
puts $channel ""

# Engine branch
puts $channel "ENGINE BRANCH"
puts $channel [format "%-24s %-36s %9s %9s" stage "cell, or load taken" arrival step]
set previous $tap_arrival
foreach cell $branch {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set arrival [clock_node_arrival $output [dict get $net_inversions [get_full_name [get_nets -of_objects $output]]]]
  puts $channel [format "%-24s %-36s %9.3f %9.3f" [get_full_name $cell] [get_property $cell ref_name] $arrival \
    [expr {$arrival - $previous}]]
  set previous $arrival
}
set sum 0.0
foreach engine $engines {
  set arrival [dict get $engine_pin_arrivals $engine]
  set sum [expr {$sum + $arrival}]
  puts $channel [format "%-24s %-36s %9.3f %9.3f" $engine/clk_core "at [join [dict get $engine_pin_loads $engine] {, }]" \
    $arrival [expr {$arrival - $previous}]]
}
set branch_delay [expr {$sum / [llength $engines] - $tap_arrival}]
puts $channel [format "tap to engine pins, mean: %.3f ns through %d delay buffers and engine_clock_buffer" \
  $branch_delay [expr {[llength $branch] - 1}]]
puts $channel ""

# Trees
puts $channel "TREES"
puts $channel [format "%-20s %-12s %9s %9s %9s %9s %7s %7s" group from registers "mean" "min" "max" "lvl max" "lvl mean"]
set starts [dict create "top under tap net" "tap" "top from tap" "tap" "top from pad" "pad output" "engines from pad" "pad output"]
foreach group [lrange $names 0 end-2] {
  lassign [summary [dict get $groups $group]] count mean low high level_max level_mean
  set start [expr {[dict exists $starts $group] ? [dict get $starts $group] : "clk_core pin"}]
  puts $channel [format "%-20s %-12s %9d %9.3f %9.3f %9.3f %7d %7.2f" $group $start $count $mean $low $high $level_max $level_mean]
}
puts $channel ""

# Top tree by level
puts $channel "TOP TREE BY LEVEL"
puts $channel [format "%5s %5s %6s %9s %7s %7s %9s" level nets cells registers engines other arrival]
foreach level [lsort -integer [dict keys $top_levels]] {
  set row {}
  foreach column {cells registers "engine pins" other} {
    set key [list $level $column]
    lappend row [expr {[dict exists $top_loads $key] ? [dict get $top_loads $key] : 0}]
  }
  set values [lmap entry [dict get $top_levels $level] {clock_node_arrival {*}$entry}]
  puts $channel [format "%5d %5d %6d %9d %7d %7d %9.3f" $level [llength $values] {*}$row \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts $channel "Each row holds the nets driven at its level and their loads, with the mean arrival at their drivers."
puts $channel ""

# Totals
puts $channel "TOTALS"
set top [summary [dict get $groups "top, all"]]
set engine_total [summary [dict get $groups "engines, all"]]
puts $channel [format "%-36s %9.3f" "top registers, mean" [lindex $top 1]]
puts $channel [format "%-36s %9.3f" "engine registers, mean" [lindex $engine_total 1]]
puts $channel [format "%-36s %+9.3f" "engine mean - top mean" [expr {[lindex $engine_total 1] - [lindex $top 1]}]]
puts $channel [format "%-36s %9d" "depth, top registers" [lindex $top 4]]
puts $channel [format "%-36s %9d" "depth, engine registers" [lindex $engine_total 4]]
puts $channel [format "%-36s %9d" "depth of the tree" [expr {max([lindex $top 4], [lindex $engine_total 4])}]]
puts $channel ""

# Clock cells
puts $channel "CLOCK CELLS"
set first [lindex $engines 0]
set counts {}
dict for {name entry} $tree_cells {
  set engine [lsearch -inline -exact $engines [lindex [split $name /] 0]]
  if {$engine eq ""} {
    dict incr counts [list [lindex $entry 0] top]
  } elseif {$engine eq $first} {
    dict incr counts [list [lindex $entry 0] engine]
  }
}
puts $channel [format "%-24s %6s %6s" cell top $first]
set total_top 0
set total_engine 0
foreach ref [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set in_top [expr {[dict exists $counts [list $ref top]] ? [dict get $counts [list $ref top]] : 0}]
  set in_engine [expr {[dict exists $counts [list $ref engine]] ? [dict get $counts [list $ref engine]] : 0}]
  incr total_top $in_top
  incr total_engine $in_engine
  puts $channel [format "%-24s %6d %6d" $ref $in_top $in_engine]
}
puts $channel [format "%-24s %6d %6d" total $total_top $total_engine]
if {[dict size $other_loads] > 0} {
  puts $channel "Other loads of the tree, not followed: [join [lmap {ref count} $other_loads {string cat $ref " " $count}] {, }]"
}
close $channel
puts [exec cat $::env(STAGES_REPORT)]
