# BUFFER CLOCK PINS
# The sample buffers' core-side clock pins leave the register tree and get
# short branches of their own, ahead of the register leaves, because the
# buffer read into the read registers is the tightest path of the core
# clock.
set root [[[find_pad clk_core] findITerm p2c] getNet]
set sram_pins [sram_clock_pins $root]
foreach iterm $sram_pins {
  $iterm disconnect
}

# TREES
# The engines' clock pins are sinks whose own latency comes from their
# timing views, so the tree reaches them that much ahead of the top's
# registers.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -buf_list $clock_buffers -apply_ndr none
tidy_clock_leaves $clock_leaf_reach $clock_cluster_size
estimate_parasitics -placement

hang_sram_pins clk_core $root $sram_pins $sram_clock_lead

# ENGINE CLOCK PINS
# The tree builder takes the longest clock path of an engine's view (1.42 ns
# at the slow corner in run r14) as the pin's insertion delay, which left the
# engines' registers 0.46 ns ahead of the top's on average, against the port
# budgets that count from the mean. Both engine clock pins get one buffer,
# hung on the tree net that puts them the engine's mean register latency
# ahead of the register leaves. The pins share it, because no rows lie near
# them along the spine and a buffer each doubled the wire that the spine's
# west end drives (0.147 ns of clock slew at the typical corner).
# The lead is the mean late arrival at the engine's registers in its own
# report of the routed engine, at the slow corner. The top's registers gain
# on the engines' pins between the tree and the routed layout, because
# their tree's wires come out longer than estimated, so the engines are
# clocked that allowance later.
set channel [open $::env(ENGINE_CLOCK_REPORT)]
set engine_report [read $channel]
close $channel
if {![regexp -line {^clk_core\s+register\s+\d+\s+\S+\s+\S+\s+(\S+)} $engine_report -> engine_clock_lead]} {
  fail "no register latency of clk_core in $::env(ENGINE_CLOCK_REPORT)"
}
puts "Clock: the engine's registers lie [format %.3f $engine_clock_lead] ns behind its clock pin"
set block [ord::get_db_block]
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sqm_engine"} {
    lappend engine_pins [$inst findITerm clk_core]
  }
}
set register_mean [mean_late_arrival [register_clock_pins clk_core] clk_core]
set engine_target [expr {$register_mean - $engine_clock_lead + $engine_clock_allowance}]
set pin_names [lmap iterm $engine_pins {iterm_name $iterm}]
set before [lmap pin $pin_names {clock_arrival $pin clk_core}]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] engine_clock_buffer]
set points [lmap iterm $engine_pins {iterm_point $iterm}]
$buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
$buffer setPlacementStatus PLACED
set engine_net [odb::dbNet_create $block engine_clock]
$engine_net setSigType CLOCK
[$buffer findITerm X] connect $engine_net
foreach iterm $engine_pins {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $engine_net
  set drivers [lmap other [$old_net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
  if {[llength $drivers] == 1 && [llength [$old_net getITerms]] == 1} {
    puts "Clock: [iterm_name [lindex $drivers 0]] drives nothing once the engines leave it, removed"
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

# Nets that arrive early enough, nearest first by their own arrival, each
# tried with the buffer in place. Only nets between tree buffers are
# tried, because a leaf net that took the buffer's wire to the spine slowed
# its own registers by up to 0.4 ns.
proc feeds_buffers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set candidates {}
foreach entry [tree_nets $root] {
  lassign $entry tree_net driver
  set arrival [expr {$driver eq "" ? 0.0 : [late_arrival $driver]}]
  set loads [expr {[llength [$tree_net getITerms]] - ($driver eq "" ? 0 : 1)}]
  if {$arrival ne "" && $arrival < $engine_target && $loads < $clock_cluster_size && [feeds_buffers_only $tree_net]} {
    lappend candidates [list [expr {abs($engine_target - 0.15 - $arrival)}] $tree_net]
  }
}
# Each try also counts how much later the net's own loads are clocked, since
# the buffer's wire to the spine delays the whole branch below the net.
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
  set tree_net [lindex $candidate 1]
  set loads [lmap iterm [$tree_net getITerms] {expr {[$iterm isInputSignal] ? [iterm_name $iterm] : [continue]}}]
  set loads_before [lmap pin $loads {clock_arrival $pin clk_core}]
  [$buffer findITerm A] connect $tree_net
  estimate_parasitics -placement
  set arrivals [lmap pin $pin_names {clock_arrival $pin clk_core}]
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set delay 0.0
  foreach pin $loads earlier $loads_before {
    set delay [expr {max($delay, [clock_arrival $pin clk_core] - $earlier)}]
  }
  set score [expr {abs($arrival - $engine_target) + $delay}]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $tree_net $arrival $delay]
  }
  [$buffer findITerm A] disconnect
}
if {$best eq ""} {
  fail "no net of the clock tree arrives before [format %.3f $engine_target] ns for the engines"
}
lassign $best score tree_net arrival delay
[$buffer findITerm A] connect $tree_net
estimate_parasitics -placement
puts [format "Clock: %s hung on %s, %.3f ns (was %s) against %.3f ns at the registers, the net's loads %.3f ns later" \
  [join $pin_names ", "] [$tree_net getName] $arrival [join [lmap value $before {format %.3f $value}] ", "] $register_mean $delay]

# The nets of the tree lie some 0.2 ns apart where the buffer fits, so
# buffers in front of it take up what the engines still arrive early.
set step 0
while {$engine_target - $arrival > 0.5 * $engine_clock_step && $step < 8} {
  set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $engine_clock_delay_cell] engine_clock_delay_$step]
  $delay_buffer setLocation {*}[$buffer getLocation]
  $delay_buffer setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block engine_clock_delayed_$step]
  $delay_net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$delay_buffer findITerm A] connect $tree_net
  [$delay_buffer findITerm X] connect $delay_net
  [$buffer findITerm A] connect $delay_net
  set tree_net $delay_net
  estimate_parasitics -placement
  set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pin_names {clock_arrival $pin clk_core}]] / [llength $pin_names]}]
  incr step
}
puts [format "Clock: the engines' pins at %.3f ns after %d delay buffers, against %.3f ns wanted" $arrival $step $engine_target]
