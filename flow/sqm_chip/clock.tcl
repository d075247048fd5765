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

# ENGINE CLOCK PINS OFF THE TREE
# Left as sinks, the engines' pins carry their views' 1.42 ns insertion
# delay, and the tree builder padded every register branch of the top to
# match it (13 levels, delay buffers at the engines on top). They join the
# tree once it is built, on a branch of their own.
set engine_pins {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sqm_engine"} {
    lappend engine_pins $iterm
  }
}
if {[llength $engine_pins] != 2} {
  fail "found [llength $engine_pins] engine clock pins on [$root getName], expected 2"
}
foreach iterm $engine_pins {
  $iterm disconnect
}

# TREES
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -buf_list $clock_buffers -apply_ndr none
tidy_clock_leaves $clock_leaf_reach $clock_cluster_size
estimate_parasitics -placement

hang_sram_pins clk_core $root $sram_pins $sram_clock_lead

# PAD BUFFER
# The tree's root stands some 1.5 mm from the clock pad, and the pad cell
# drove that wire alone. A buffer at the pad takes it.
lassign [iterm_point [[find_pad clk_core] findITerm p2c]] pad_x pad_y
set pad_buffer [insert_buffer -net $root -buffer_cell sg13g2_buf_16 -location [list [microns $pad_x] [microns $pad_y]] \
                  -buffer_name clock_pad -net_name clock_pad]
set root [[[[ord::get_db_block] findInst [get_full_name $pad_buffer]] findITerm X] getNet]
puts "Clock: pad buffer [get_full_name $pad_buffer] at [microns $pad_x], [microns $pad_y]"

# ENGINE CLOCK PINS
# Both engine pins share one buffer between them, fed from the pad
# buffer's net, since no rows lie near them along the spine. Delay buffers
# in front of it place the engines' registers, which lie the lead of the
# routed engine's own report behind its pin, at the mean of the top's. The
# allowance is what the routed top gains on the engines over this estimate
# at the slow corner (run r18).
set channel [open $::env(ENGINE_CLOCK_REPORT)]
set engine_report [read $channel]
close $channel
if {![regexp -line {^clk_core\s+register\s+\d+\s+\S+\s+\S+\s+(\S+)} $engine_report -> engine_clock_lead]} {
  fail "no register latency of clk_core in $::env(ENGINE_CLOCK_REPORT)"
}
puts "Clock: the engine's registers lie [format %.3f $engine_clock_lead] ns behind its clock pin"
set block [ord::get_db_block]
set register_mean [mean_late_arrival [register_clock_pins clk_core] clk_core]
set engine_target [expr {$register_mean - $engine_clock_lead + $engine_clock_allowance}]
set pin_names [lmap iterm $engine_pins {iterm_name $iterm}]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] engine_clock_buffer]
set points [lmap iterm $engine_pins {iterm_point $iterm}]
$buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
$buffer setPlacementStatus PLACED
set engine_net [odb::dbNet_create $block engine_clock]
$engine_net setSigType CLOCK
[$buffer findITerm X] connect $engine_net
foreach iterm $engine_pins {
  $iterm connect $engine_net
}

set tree_net $root
set loads [lmap iterm [$tree_net getITerms] {expr {[$iterm isInputSignal] ? [iterm_name $iterm] : [continue]}}]
set loads_before [lmap pin $loads {clock_arrival $pin clk_core}]
[$buffer findITerm A] connect $tree_net
estimate_parasitics -placement
set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pin_names {clock_arrival $pin clk_core}]] / [llength $pin_names]}]
set delay 0.0
foreach pin $loads earlier $loads_before {
  set delay [expr {max($delay, [clock_arrival $pin clk_core] - $earlier)}]
}
puts [format "Clock: %s hung on %s, %.3f ns against %.3f ns at the registers, the net's loads %.3f ns later" \
  [join $pin_names ", "] [$tree_net getName] $arrival $register_mean $delay]

set step 0
while {$engine_target - $arrival > 0.5 * $engine_clock_step && $step < 12} {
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
