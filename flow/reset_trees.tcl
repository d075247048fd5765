# INPUTS
proc fail {message} {
  puts "RESET TREES FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

set top [input RESET_TOP]
set corner [input RESET_CORNER]
set report [input RESET_REPORT]
set sdc [need_file [input RESET_SDC]]
set libs [input RESET_LIBS]
set netlists [input RESET_NETLISTS]
# The top's SPEF, then INSTANCE=FILE for each instance of a hardened block.
set spefs [input RESET_SPEF]
switch $corner {
  slow {
    set delay max
    set check recovery
  }
  fast {
    set delay min
    set check removal
  }
  default {
    fail "corner $corner is neither slow nor fast"
  }
}

# DESIGN
foreach lib $libs {
  read_liberty [need_file $lib]
}
foreach netlist $netlists {
  read_verilog [need_file $netlist]
}
link_design $top

# PARASITICS
foreach item $spefs {
  set split [string first = $item]
  if {$split < 0} {
    read_spef [need_file $item]
    continue
  }
  set instance [string range $item 0 [expr {$split - 1}]]
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance for its SPEF"
  }
  read_spef -path $instance [need_file [string range $item [expr {$split + 1}] end]]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

# TRACING
# Black boxes and pad cells have no buffer function, so a walk ends at them.
set repeaters {}
proc is_repeater {instance} {
  set ref [get_property $instance ref_name]
  if {![dict exists $::repeaters $ref]} {
    set cell [get_lib_cells -quiet -of_objects $instance]
    dict set ::repeaters $ref [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::repeaters $ref]
}

# A net inside a block instance with no driver of its own is driven
# through the block's pin, which is where the walk stops.
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      return [list pin $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [list port $port]
    }
  }
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[get_property $pin direction] eq "input"} {
      $terms finish
      return [list block $pin]
    }
  }
  $terms finish
  return {}
}

# Root, its kind and the buffers below it, by net
set traced {}
set buffer_cells {}
set buffer_outputs {}
proc trace_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::traced $name]} {
    if {[dict get $::traced $name] eq "open"} {
      fail "the reset net $name lies on a loop of buffers"
    }
    return [dict get $::traced $name]
  }
  dict set ::traced $name open
  set driver [net_driver $net]
  if {$driver eq ""} {
    fail "reset net $name has no driver"
  }
  lassign $driver kind object
  if {$kind eq "port"} {
    set result [list [get_full_name $object] "input port" {}]
  } elseif {$kind eq "block"} {
    set result [list [get_full_name $object] "block input" {}]
  } else {
    set instance [get_cells -of_objects $object]
    set ref [get_property $instance ref_name]
    if {[is_repeater $instance]} {
      set inputs [get_pins -of_objects $instance -filter "direction == input"]
      if {[llength $inputs] != 1} {
        fail "[get_full_name $instance] ($ref) has [llength $inputs] inputs"
      }
      set upstream [get_nets -quiet -of_objects $inputs]
      if {$upstream eq ""} {
        fail "the input of [get_full_name $instance] is not connected"
      }
      lassign [trace_net $upstream] root root_kind buffers
      dict set ::buffer_cells [get_full_name $instance] $ref
      dict set ::buffer_outputs [get_full_name $instance] [get_full_name $object]
      set result [list $root $root_kind [concat $buffers [list [get_full_name $instance]]]]
    } else {
      set result [list [get_full_name $object] $ref {}]
    }
  }
  dict set ::traced $name $result
  return $result
}

# TREES
set reset_pins [get_pins -quiet -hierarchical */RESET_B]
if {[llength $reset_pins] == 0} {
  fail "no RESET_B pin in $top"
}
set trees {}
set tree_pins {}
set tree_depths {}
foreach pin $reset_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "[get_full_name $pin] is not connected"
  }
  lassign [trace_net $net] root kind buffers
  dict set trees $root kind $kind
  dict lappend tree_pins $root $pin
  dict lappend tree_depths $root [llength $buffers]
  foreach buffer $buffers {
    dict set trees $root buffers $buffer 1
  }
}
set min_loads 8
set reported {}
set small_trees 0
set small_loads 0
dict for {root pins} $tree_pins {
  set count [llength $pins]
  if {$count >= $min_loads} {
    lappend reported [list $root $count]
  } else {
    incr small_trees
    incr small_loads $count
  }
}
if {[llength $reported] == 0} {
  fail "no reset tree of $min_loads or more loads"
}
set reported [lsort -integer -decreasing -index 1 $reported]

# ANNOTATION
# A tree's driver without parasitics means a SPEF that does not match its
# netlist, or a block instance read without its SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.?\n(.*)Found \d+ partially unannotated drivers\.?\n(.*)$} $annotation -> listed partly]} {
  fail "the annotation report reads otherwise than expected:\n$annotation"
}
set unannotated {}
foreach name [split "$listed\n$partly" \n] {
  if {[string trim $name] ne ""} {
    dict set unannotated [string trim $name] 1
  }
}
foreach entry $reported {
  set root [lindex $entry 0]
  set drivers [list $root]
  if {[dict exists $trees $root buffers]} {
    foreach buffer [dict keys [dict get $trees $root buffers]] {
      lappend drivers [dict get $buffer_outputs $buffer]
    }
  }
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      fail "$driver, a driver in the reset tree of $root, has no parasitics"
    }
  }
}

# WAIVERS
# ROOT:CHECK items name trees whose loads the constraints leave without
# that check on purpose. A waiver that no unchecked load needs fails too.
set waivers {}
if {[info exists ::env(RESET_WAIVERS)]} {
  foreach item $::env(RESET_WAIVERS) {
    if {![regexp {^(.+):(recovery|removal)$} $item -> root waived]} {
      fail "waiver $item is not ROOT:recovery or ROOT:removal"
    }
    if {$waived ne $check} {
      continue
    }
    if {[lsearch -exact -index 0 $reported $root] < 0} {
      fail "waiver $item names no reset tree of $min_loads or more loads"
    }
    dict set waivers $root 0
  }
}

# SLACK
# One path to each load. A load with no path has its check unconstrained.
set loads {}
foreach entry $reported {
  lappend loads {*}[dict get $tree_pins [lindex $entry 0]]
}
set slacks {}
foreach end [find_timing_paths -to $loads -path_delay $delay -group_path_count [llength $loads] \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "the $check slack at $name is undefined ($slack)"
  }
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}
foreach entry $reported {
  set root [lindex $entry 0]
  set untimed {}
  set worst {}
  foreach pin [dict get $tree_pins $root] {
    set name [get_full_name $pin]
    if {![dict exists $slacks $name]} {
      lappend untimed $name
    } elseif {$worst eq "" || [dict get $slacks $name] < [lindex $worst 0]} {
      set worst [list [dict get $slacks $name] $name $pin]
    }
  }
  if {[llength $untimed] > 0} {
    if {![dict exists $waivers $root]} {
      fail "[llength $untimed] loads of the reset tree of $root have no $check check: [join [lrange $untimed 0 4] {, }]"
    }
    dict set waivers $root [llength $untimed]
  }
  dict set trees $root worst $worst
}
dict for {root unchecked} $waivers {
  if {$unchecked == 0} {
    fail "the waiver of $root:$check is not needed, every load has the check"
  }
}

# WORST PATHS
# The path is read from the timing report with input pins shown, so each
# buffer's line on its output pin holds the cell's delay alone.
proc worst_path {root endpoint pin slack} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $::delay -format full -fields {input_pin} -digits 3 -sort_by_slack
  set text [sta::redirect_string_end]
  # One path a path group, the worst first.
  if {[regexp -indices {slack \((MET|VIOLATED)\)} $text first]} {
    set text [string range $text 0 [lindex $first 1]]
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)\s*\n\s*\(([^)]*)\)} $text -> end role]
      || ![regexp {Path Group: ([^\n]+)} $text -> group] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported_slack]} {
    fail "the path report to $endpoint reads otherwise than expected:\n$text"
  }
  # A register endpoint is named by its instance.
  if {($end ne $endpoint && $end ne [file dirname $endpoint]) || abs($reported_slack - $slack) > 0.0015} {
    fail "the path report to $endpoint ends at $end with slack $reported_slack, not $slack"
  }
  if {![regexp {(recovery|removal) check} $role]} {
    set role "[expr {$::delay eq "max" ? "maximum" : "minimum"}] delay bound, path group $group"
  }
  set last [string first "data arrival time" $text]
  if {![regexp -indices {Delay\s+Time\s+Description} $text header] || $last < [lindex $header 0]} {
    fail "no data path in the path report to $endpoint"
  }
  set rows {}
  set final ""
  foreach line [split [string range $text [lindex $header 1] $last] \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name ref]} {
      continue
    }
    set final $name
    set instance [file dirname $name]
    if {[dict exists $::buffer_outputs $instance] && [dict get $::buffer_outputs $instance] eq $name} {
      lappend rows [list $instance $ref $delay $time]
    } elseif {$name eq $root && $instance eq "."} {
      lappend rows [list $name "input port" $delay $time root]
    } elseif {$name eq $root} {
      lappend rows [list $instance $ref $delay $time root]
    }
  }
  if {$final ne $endpoint} {
    fail "the data path in the path report to $endpoint ends at '$final'"
  }
  return [list $start $role $rows]
}

# REPORT
set channel [open $report w]
puts $channel "Reset trees of $top, $corner corner, $check checks under $sdc"
puts $channel "Generated by flow/reset_trees.tcl."
puts $channel ""
puts $channel "RESET_B pins: [llength $reset_pins] under [dict size $tree_pins] roots"
puts $channel "Trees of $min_loads or more loads: [llength $reported]"
puts $channel "Smaller trees, not reported: $small_trees with $small_loads loads"
puts $channel ""
puts $channel [format "%-4s %-58s %-16s %6s %9s %10s %9s %10s" tree root "root kind" loads "max depth" "mean depth" buffers "$check ns"]
set number 0
foreach entry $reported {
  lassign $entry root count
  set depths [dict get $tree_depths $root]
  set mean [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}]
  set buffers [expr {[dict exists $trees $root buffers] ? [dict size [dict get $trees $root buffers]] : 0}]
  dict set trees $root mean $mean
  dict set trees $root max [tcl::mathfunc::max {*}$depths]
  set worst [dict get $trees $root worst]
  puts $channel [format "%-4d %-58s %-16s %6d %9d %10.2f %9d %10s" [incr number] $root [dict get $trees $root kind] $count \
    [dict get $trees $root max] $mean $buffers [expr {$worst eq "" ? "none" : [format %.3f [lindex $worst 0]]}]]
}

set number 0
set summary {}
foreach entry $reported {
  lassign $entry root count
  puts $channel ""
  puts $channel "TREE [incr number]: $root ([dict get $trees $root kind])"
  puts $channel [format "Loads %d, depth %d at most and %.2f on average." $count [dict get $trees $root max] [dict get $trees $root mean]]
  set counts {}
  if {[dict exists $trees $root buffers]} {
    foreach buffer [dict keys [dict get $trees $root buffers]] {
      dict incr counts [dict get $buffer_cells $buffer]
    }
  }
  if {[dict size $counts] == 0} {
    puts $channel "Buffers: none"
  } else {
    puts $channel "Buffers: [join [lmap {ref total} [lsort -stride 2 -index 0 $counts] {format "%s %d" $ref $total}] {, }]"
  }
  if {[dict exists $waivers $root]} {
    puts $channel "Loads without a $check check: [dict get $waivers $root], waived ($root:$check)"
  }
  if {[dict get $trees $root worst] eq ""} {
    continue
  }
  lassign [dict get $trees $root worst] slack endpoint pin
  lassign [worst_path $root $endpoint $pin $slack] start role rows
  puts $channel [format "Worst %s slack %.3f ns at %s (%s), from %s." $check $slack $endpoint $role $start]
  puts $channel [format "  %-44s %-20s %-6s %9s %9s" "cell on the worst path" type part "delay ns" "time ns"]
  foreach row $rows {
    lassign $row instance ref cell_delay time part
    if {$part eq ""} {
      set part [expr {[dict exists $trees $root buffers $instance] ? "tree" : "above"}]
    }
    puts $channel [format "  %-44s %-20s %-6s %9.3f %9.3f" $instance $ref $part $cell_delay $time]
  }
  if {$summary eq "" || $slack < [lindex $summary 0]} {
    set summary [list $slack $endpoint $root]
  }
}
if {$summary eq ""} {
  fail "no reset tree has a $check check"
}
set waived [tcl::mathop::+ 0 {*}[dict values $waivers]]
puts $channel ""
puts $channel [format "SUMMARY %s %s: worst %s slack %.3f ns at %s, tree of %s. Loads waived: %d." $top $corner $check \
  {*}$summary $waived]
close $channel
puts [exec cat $report]
