# INPUTS
# One side (view or flat), one mode and one corner a session.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BOUNDARY TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "BOUNDARY TIMING FAIL: missing input $path"
    exit 1
  }
  return $path
}

set side [input BOUNDARY_SIDE]
set top [input BOUNDARY_TOP]
set block [input BOUNDARY_BLOCK]
set sdc [need_file [input BOUNDARY_SDC]]
set out [input BOUNDARY_OUT]
if {$side ni {view flat}} {
  puts "BOUNDARY TIMING FAIL: BOUNDARY_SIDE is $side, not view or flat"
  exit 1
}

# DESIGN
foreach lib [input BOUNDARY_LIBS] {
  read_liberty [need_file $lib]
}
foreach netlist [input BOUNDARY_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design $top

# PARASITICS
# The top's SPEF, then INSTANCE=FILE for each instance of the block, which
# the flat side reads under the instance.
foreach item [input BOUNDARY_SPEF] {
  set split [string first = $item]
  if {$split < 0} {
    read_spef [need_file $item]
  } else {
    read_spef -path [string range $item 0 [expr {$split - 1}]] [need_file [string range $item [expr {$split + 1}] end]]
  }
}

set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  puts "BOUNDARY TIMING FAIL: $sdc defines no clock"
  exit 1
}

# BOUNDARY PINS
# The view side reads each port at the macro's own pin. The flat side reads
# an input at the leaf pins inside the instance on its net, and an output at
# the leaf pins outside it, so that only paths across the edge count.
set instances [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  puts "BOUNDARY TIMING FAIL: no instance of $block in $top"
  exit 1
}

proc measure_pins {pin instance direction} {
  global side
  if {$side eq "view"} {
    return [list $pin]
  }
  set found {}
  set prefix "[get_full_name $instance]/"
  foreach net [get_nets -quiet -of_objects $pin] {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set leaf [$pins next]
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
        continue
      }
      set inside [string equal -length [string length $prefix] $prefix [get_full_name $leaf]]
      if {$inside == ($direction eq "input") && [lsearch -exact $found $leaf] < 0} {
        lappend found $leaf
      }
    }
    $pins finish
  }
  return $found
}

proc worst {pins property} {
  set slack INF
  set at ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || [string match *INF* $value]} {
      continue
    }
    if {$slack eq "INF" || $value < $slack} {
      set slack $value
      set at $pin
    }
  }
  return [list $slack $at]
}

# SLACKS
set rows {}
set clock_pins 0
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set leaves [measure_pins $pin $instance $direction]
    set clocked 0
    foreach leaf $leaves {
      if {[llength [get_property $leaf clocks]] > 0} {
        set clocked 1
      }
    }
    if {$clocked} {
      incr clock_pins
      continue
    }
    lassign [worst $leaves slack_max] setup setup_at
    lassign [worst $leaves slack_min] hold hold_at
    lappend rows [list [get_full_name $pin] $direction $setup $setup_at $hold $hold_at]
  }
}
if {[llength $rows] == 0} {
  puts "BOUNDARY TIMING FAIL: $block has no data pins in $top"
  exit 1
}

# WORST PATHS
# Start and end of the worst path through each of the ten worst pins of a
# direction and check.
proc path_ends {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return [list - -]
  }
  set end [lindex $ends 0]
  return [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set named {}
foreach direction {input output} {
  foreach {check delay index} {setup max 2 hold min 4} {
    set timed {}
    foreach row $rows {
      if {[lindex $row 1] eq $direction && [lindex $row $index] ne "INF"} {
        lappend timed $row
      }
    }
    foreach row [lrange [lsort -real -index $index $timed] 0 9] {
      dict set named [lindex $row 0],$check [path_ends [lindex $row [expr {$index + 1}]] $delay]
    }
  }
}

# TABLE
set channel [open $out w]
puts $channel [join {pin direction check slack start end} \t]
foreach row $rows {
  lassign $row name direction setup setup_at hold hold_at
  foreach {check slack} [list setup $setup hold $hold] {
    lassign [expr {[dict exists $named $name,$check] ? [dict get $named $name,$check] : {- -}}] start end
    set value [expr {$slack eq "INF" ? "INF" : [format %.4f $slack]}]
    puts $channel [join [list $name $direction $check $value $start $end] \t]
  }
}
close $channel
puts "$side: [llength $rows] data pins of [llength $instances] instances of $block, $clock_pins clock pins left out, written to $out"
exit 0
