source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit
read_db $build_dir/final.odb
read_spef $build_dir/${top}_slow.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set mode $::env(BUS_MODE)
set period [get_property [get_clocks clk_core] period]

# CELLS FROM SYNTHESIS
# A buffer, inverter or delay cell that the synthesized netlist lacks was
# inserted by the flow.
set synthesized [dict create]
set channel [open $::env(BUS_SYNTH_NETLIST)]
set text [read $channel]
close $channel
if {![regexp -line "^module $top\\s*\\(" $text]} {
  fail "$::env(BUS_SYNTH_NETLIST) holds no module $top"
}
foreach {line name} [regexp -all -inline -line {^\s*sg13g2_(?:buf|inv|dlygate)\S*\s+\\?(\S+)} $text] {
  dict set synthesized [string map {\\ {}} $name] 1
}

# PIN INDEX
# Names lose the netlist's escapes, so u_lanes.l1_group[1][3]$_DFF_PN0_/Q.
set pin_names {}
set pin_objects {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set full "$name/[[$iterm getMTerm] getName]"
    lappend pin_names $full
    lappend pin_objects $iterm
    set pin_name($iterm) $full
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set full [string map {\\ {}} [$bterm getName]]
  lappend pin_names $full
  lappend pin_objects $bterm
  set pin_name($bterm) $full
}

# Pins whose names match, each with the pairing key from its captures.
proc find_pins {pattern} {
  set found {}
  foreach index [lsearch -all -regexp $::pin_names $pattern] {
    set name [lindex $::pin_names $index]
    set captures [lrange [regexp -inline $pattern $name] 1 end]
    lappend found [lindex $::pin_objects $index] [join $captures ,]
  }
  return $found
}

proc need_pins {bus pattern} {
  set found [find_pins $pattern]
  if {[llength $found] == 0} {
    fail "bus $bus: no pin matches $pattern"
  }
  return $found
}

proc pins_only {bus pattern} {
  return [lmap {pin key} [need_pins $bus $pattern] {set pin}]
}

proc add_length {name key length} {
  upvar $name lengths
  if {[dict exists $lengths $key]} {
    set length [expr {[dict get $lengths $key] + $length}]
  }
  dict set lengths $key $length
}

# CELL CLASSES
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[$master isPad]} {
    return pad
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return repeater
  }
  if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sighold)} $name]} {
    return register
  }
  if {[regexp {^sg13g2_(antenna|fill|decap|tie)} $name]} {
    return physical
  }
  return logic
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

proc outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_net {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    fail "$::pin_name($object) is not connected"
  }
  return $net
}

# Signal loads and output ports
proc net_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [cell_class [$iterm getInst]] ne "physical"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# WIRE CONES
# Nets from a source pin through combinational cells to the bus's targets.
# Only nets that lead to a target belong to the bit.
proc leads_to_target {net} {
  if {[info exists ::leads($net)]} {
    return $::leads($net)
  }
  set ::leads($net) 0
  set found 0
  foreach load [net_loads $net] {
    if {[dict exists $::targets $load]} {
      set found 1
    } elseif {![is_port $load] && [cell_class [$load getInst]] in {logic repeater}} {
      foreach output [outputs [$load getInst]] {
        if {[leads_to_target [$output getNet]]} {
          set found 1
        }
      }
    }
  }
  set ::leads($net) $found
  return $found
}

proc target_cone {net} {
  set nets [list $net]
  set reached {}
  foreach load [net_loads $net] {
    if {[dict exists $::targets $load]} {
      lappend reached $load
    } elseif {![is_port $load] && [cell_class [$load getInst]] in {logic repeater}} {
      foreach output [outputs [$load getInst]] {
        if {[leads_to_target [$output getNet]]} {
          lassign [target_cone [$output getNet]] more_nets more_reached
          lappend nets {*}$more_nets
          lappend reached {*}$more_reached
        }
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $reached]]
}

# Nets from a source pin through buffers and inverters to the first other cell.
proc load_cone {net} {
  set nets [list $net]
  foreach load [net_loads $net] {
    if {![is_port $load] && [cell_class [$load getInst]] eq "repeater"} {
      foreach output [outputs [$load getInst]] {
        lappend nets {*}[load_cone [$output getNet]]
      }
    }
  }
  return $nets
}

# Nets back from a load pin through buffers and inverters to the first other driver.
proc driver_cone {net} {
  set nets [list $net]
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![is_port $driver] && [cell_class [$driver getInst]] eq "repeater"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets {*}[driver_cone [$iterm getNet]]
      }
    }
  }
  return $nets
}

# REGISTER STAGES
# Fewest registers between the sources and each target reached, crossing
# only registers whose names match and entering them at D alone.
proc stages {sources targets cross cap} {
  set best [dict create]
  set frontier {}
  foreach source $sources {
    lappend frontier [pin_net $source]
  }
  array set seen {}
  for {set count 0} {$count <= $cap && [llength $frontier] > 0} {incr count} {
    set next {}
    while {[llength $frontier] > 0} {
      set pending {}
      foreach net $frontier {
        if {[info exists seen($net)]} {
          continue
        }
        set seen($net) 1
        foreach load [net_loads $net] {
          if {[dict exists $targets $load] && ![dict exists $best $load]} {
            dict set best $load $count
          }
          if {[is_port $load]} {
            continue
          }
          set inst [$load getInst]
          switch [cell_class $inst] {
            logic - repeater {
              foreach output [outputs $inst] {
                lappend pending [$output getNet]
              }
            }
            register {
              if {[[$load getMTerm] getName] eq "D" && $cross ne ""
                  && [regexp $cross [string map {\\ {}} [$inst getName]]]} {
                foreach output [outputs $inst] {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
      }
      set frontier $pending
    }
    set frontier $next
  }
  return $best
}

# ROUTED LENGTH
# Centre-line length of each layer's segments, in um. Patches and vias
# carry no length.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shape_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set length 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {![$::shapes isPatch] && ![$::shape isVia]} {
      incr length [$::shape getLength]
    }
  }
  return $length
}

# ROUTED TREES
# A net's wire becomes a graph of points on layers. A path that ends on
# another path's segment splits it there, and the shapes of a pin join the
# points that lie on them. The route to each load is the shortest one.
set decoder [odb::dbWireDecoder]
set path_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]

proc pin_boxes {object} {
  set boxes {}
  if {[is_port $object]} {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach pair [$object getGeometries] {
      lassign $pair layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Points on a pin's shapes, on the shape's layer first, else on any layer,
# else the nearest point of the wire within 1 um.
proc pin_points {object points} {
  set boxes [pin_boxes $object]
  foreach same_layer {1 0} {
    set found {}
    foreach point $points {
      lassign [split $point ,] x y layer
      foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {(!$same_layer || $box_layer eq $layer) && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend found $point
          break
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
  }
  set nearest {}
  set best Inf
  foreach point $points {
    lassign [split $point ,] x y
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$distance < $best && $distance <= [dbu 1.0]} {
        set best $distance
        set nearest $point
      }
    }
  }
  return $nearest
}

proc net_tree {net} {
  if {[info exists ::tree_cache($net)]} {
    return $::tree_cache($net)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }

  # Segments and vias
  set segments {}
  set links {}
  set layer {}
  set previous {}
  $::decoder begin $wire
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in $::path_opcodes} {
      set layer [[$::decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint] x y
      if {$previous ne "" && ($x != $px || $y != $py)} {
        lappend segments [list $layer $px $py $x $y]
      }
      set previous "$x,$y,$layer"
      set px $x
      set py $y
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous eq ""} {
        fail "net [$net getName]: a via starts a path"
      }
      set layer [[$::decoder getLayer] getName]
      set point "$px,$py,$layer"
      lappend links [list $previous $point]
      set previous $point
    }
  }

  # Points and edges
  array set on_layer {}
  set points {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend points "$x0,$y0,$layer" "$x1,$y1,$layer"
  }
  foreach link $links {
    lappend points {*}$link
  }
  set points [lsort -unique $points]
  foreach point $points {
    lassign [split $point ,] x y layer
    lappend on_layer($layer) $x $y
  }
  array set edges {}
  set total 0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set cuts [list [list $x0 $y0] [list $x1 $y1]]
    foreach {x y} $on_layer($layer) {
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend cuts [list $x $y]
      }
    }
    set cuts [lsort -integer -index 1 [lsort -integer -index 0 $cuts]]
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      lassign [lindex $cuts [expr {$index - 1}]] ax ay
      lassign [lindex $cuts $index] bx by
      lappend edges($ax,$ay,$layer) [list $bx,$by,$layer [expr {abs($bx - $ax) + abs($by - $ay)}] $layer]
      lappend edges($bx,$by,$layer) [list $ax,$ay,$layer [expr {abs($bx - $ax) + abs($by - $ay)}] $layer]
    }
  }
  foreach link $links {
    lassign $link a b
    lappend edges($a) [list $b 0 {}]
    lappend edges($b) [list $a 0 {}]
  }
  if {$total != [shape_length $net]} {
    fail "net [$net getName]: the decoded wire is [microns $total] um, its shapes [microns [shape_length $net]] um"
  }

  # Pins on the wire
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    fail "net [$net getName] has no driver"
  }
  set pins [concat [list $driver] [net_loads $net]]
  foreach pin $pins {
    set pin_at($pin) [pin_points $pin $points]
    if {[llength $pin_at($pin)] == 0} {
      fail "net [$net getName]: $::pin_name($pin) is not on its wire"
    }
    foreach a $pin_at($pin) {
      foreach b $pin_at($pin) {
        if {$a ne $b} {
          lappend edges($a) [list $b 0 {}]
        }
      }
    }
  }

  # Shortest routes from the driver
  array set distance {}
  array set from {}
  set open {}
  foreach point $pin_at($driver) {
    set distance($point) 0
    lappend open $point
  }
  while {[llength $open] > 0} {
    set best 0
    for {set index 1} {$index < [llength $open]} {incr index} {
      if {$distance([lindex $open $index]) < $distance([lindex $open $best])} {
        set best $index
      }
    }
    set point [lindex $open $best]
    set open [lreplace $open $best $best]
    if {![info exists edges($point)]} {
      continue
    }
    foreach edge $edges($point) {
      lassign $edge other length layer
      set reach [expr {$distance($point) + $length}]
      if {![info exists distance($other)] || $reach < $distance($other)} {
        if {![info exists distance($other)]} {
          lappend open $other
        }
        set distance($other) $reach
        set from($other) [list $point $length $layer]
      }
    }
  }

  # Loads in operation, and the wire that reaches them
  set load_distance [dict create]
  set layers [dict create]
  array set used {}
  foreach load [net_loads $net] {
    set nearest {}
    foreach point $pin_at($load) {
      if {[info exists distance($point)] && ($nearest eq "" || $distance($point) < $distance($nearest))} {
        set nearest $point
      }
    }
    if {$nearest eq ""} {
      fail "net [$net getName]: the wire does not reach $::pin_name($load)"
    }
    dict set load_distance $load [microns $distance($nearest)]
    if {![is_port $load] && [[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set point $nearest
    while {[info exists from($point)] && ![info exists used($point)]} {
      set used($point) 1
      lassign $from($point) previous length layer
      if {$length > 0} {
        add_length layers $layer [microns $length]
      }
      set point $previous
    }
  }
  set functional [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  set tree [dict create total [microns $total] functional $functional layers $layers loads $load_distance]
  set ::tree_cache($net) $tree
  return $tree
}

# Routed distance from a bit's first net to the pins where it ends,
# through the cells whose outputs belong to the bit.
proc bit_ends {net offset nets} {
  set ends {}
  dict for {load distance} [dict get [net_tree $net] loads] {
    set at [expr {$offset + $distance}]
    if {[is_port $load]} {
      lappend ends $load $at
      continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set onward 0
    foreach output [outputs [$load getInst]] {
      if {[lsearch -exact $nets [$output getNet]] >= 0} {
        lappend ends {*}[bit_ends [$output getNet] $at $nets]
        set onward 1
      }
    }
    if {!$onward} {
      lappend ends $load $at
    }
  }
  return $ends
}

# TIMING
proc sta_pin {object} {
  if {[is_port $object]} {
    return [get_ports [list $::pin_name($object)]]
  }
  return [sta::db_to_sta_pin $object]
}

# Worst setup path from the sources to the targets: slack, cycles from
# launch to capture, start and end.
proc worst_path {sources targets} {
  set ports {}
  set pins {}
  foreach source $sources {
    if {[is_port $source]} {
      lappend ports [sta_pin $source]
    } else {
      lappend pins [sta_pin $source]
    }
  }
  set options [list -to [lmap pin $targets {sta_pin $pin}]]
  if {[llength $ports] > 0} {
    lappend options -from $ports
  }
  if {[llength $pins] > 0} {
    lappend options -through $pins
  }
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set cycles [expr {[sta::time_sta_ui [$path_end target_clk_time]] / $::period}]
      set worst [list $slack [format %.2f $cycles] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# BUSES
# Each bus is one mode, a wire rule and its pins. "targets" follows every
# source through logic to the targets, "loads" follows it through buffers
# and inverters to its first other cell, and "drivers" follows each target
# back through buffers and inverters. Captures pair sources with targets.
# Stations are the fewest registers crossed on the way to the stage
# targets, through registers named by the cross pattern.
set lane_names [lsearch -all -inline -regexp $pin_names {^u_lanes\.g_lane\[\d+\]\.}]
set lanes [lsort -unique -integer [lmap name $lane_names {lindex [regexp -inline {^u_lanes\.g_lane\[(\d+)\]} $name] 1}]]
set last_lane [lindex $lanes end]

set buses {}
if {$level eq "sqm_engine"} {
  if {[llength $lanes] == 0} {
    fail "no lane instances u_lanes.g_lane\[*\]"
  }
  set sums {^u_lanes\.g_lane\[\d+\]\.u_lane\.sum_[iq]\[\d+\][^/]*/D$}
  lappend buses \
    [dict create name read_address_engine mode func rule targets \
       sources {^u_l([12])\.read_(?:address\[(\d+)\]|enable)[^/]*/Q$} \
       targets {^l([12])_read_(?:address\[(\d+)\]|enable)$}] \
    [dict create name read_data_engine mode func rule targets \
       sources {^l([12])_read_data\[(\d+)\]$} \
       targets {^u_l([12])\.window_in\[(\d+)\][^/]*/D$}] \
    [dict create name l1_broadcast mode func rule targets \
       sources {^u_l1\.wiped\[(\d+)\][^/]*/Q$} \
       targets {^u_lanes\.l1_group\[\d+\]\[(\d+)\][^/]*/D$}] \
    [dict create name l1_group mode func rule loads \
       sources {^u_lanes\.l1_group\[\d+\]\[\d+\][^/]*/Q$} \
       stage_targets $sums] \
    [dict create name l2_head mode func rule targets \
       sources {^u_l2\.wiped\[(\d+)\][^/]*/Q$} \
       targets {^u_lanes\.g_group\[0\]\.taps\[0\]\[(\d+)\][^/]*/D$}] \
    [dict create name l2_delay_line mode func rule loads \
       sources {^u_lanes\.g_group\[\d+\]\.taps\[\d+\]\[\d+\][^/]*/Q$} \
       stage_targets $sums] \
    [dict create name shadow_chain mode func rule loads \
       sources [format {^u_lanes\.g_lane\[(?!%d\])\d+\]\.u_lane\.shadow_out\[\d+\][^/]*/Q$} $last_lane] \
       stage_targets {^u_lanes\.g_lane\[\d+\]\.u_lane\.shadow_out\[\d+\][^/]*/D$}] \
    [dict create name chain_end mode func rule loads \
       sources [format {^u_lanes\.g_lane\[%d\]\.u_lane\.shadow_out\[\d+\][^/]*/Q$} $last_lane] \
       stage_targets {^u_accum\.u_macro/A_DIN\[\d+\]$} cross {^u_drain\.} \
       timing_targets {^u_drain\.coherent_[iq]\[\d+\][^/]*/D$}] \
    [dict create name accum_write mode func rule targets \
       sources {^u_drain\.accum_write_data\[(\d+)\][^/]*/Q$} \
       targets {^u_accum\.u_macro/A_DIN\[(\d+)\]$}] \
    [dict create name accum_read mode func rule targets \
       sources {^u_accum\.u_macro/A_DOUT\[(\d+)\]$} \
       targets {^u_drain\.stored\[(\d+)\][^/]*/D$}]
} else {
  set top_registers {^u_(?:host_bridge|host_port\d|peak_monitor)\.[^/]*/D$}
  foreach band {1 2} {
    lappend buses \
      [dict create name l${band}_read_address mode func rule targets \
         sources [format {^u_engine[01]/l%d_read_(?:address\[(\d+)\]|enable)$} $band] \
         targets [format {^u_l%d_buffer\.u_macro/B_(?:ADDR\[(\d+)\]|MEN|REN)$} $band]] \
      [dict create name l${band}_read_data_macro mode func rule targets \
         sources [format {^u_l%d_buffer\.u_macro/B_DOUT\[(\d+)\]$} $band] \
         targets [format {^u_read_arbiter\.l%d_read_data_q\[(\d+)\][^/]*/D$} $band]] \
      [dict create name l${band}_read_data_engines mode func rule targets \
         sources [format {^u_read_arbiter\.l%d_read_data_q\[(\d+)\][^/]*/Q$} $band] \
         targets [format {^u_engine[01]/l%d_read_data\[(\d+)\]$} $band]]
  }
  lappend buses \
    [dict create name host_command mode func rule drivers \
       targets {^u_engine[01]/host_(?:request|write|address\[\d+\])$}] \
    [dict create name host_write_data mode func rule targets \
       sources {^u_host_bridge\.write_data_q\[(\d+)\][^/]*/Q$} \
       targets {^u_engine[01]/host_write_data\[(\d+)\]$}] \
    [dict create name host_answer mode func rule loads \
       sources {^u_engine[01]/host_(?:ack|read_data\[\d+\])$} \
       stage_targets $top_registers] \
    [dict create name scan_links mode shift rule targets \
       sources {^u_scan_link\.link_q\[\d+\][^/]*/Q$} \
       targets {^u_engine[01]/scan_in\[\d+\]$}] \
    [dict create name scan_outputs mode shift rule targets \
       sources {^u_engine[01]/scan_out\[\d+\]$} \
       targets {^u_pad_scan_out\d\.[^/]*/c2p$} timing_targets {^scan_out\[\d+\]$}]
}

# MEASURE
set output [open $::env(BUS_TABLE).new w]
set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sqm_engine"} {
    incr engines
  }
}
puts $output [join [list design level=$level mode=$mode database=[file normalize $build_dir/final.odb] \
  lanes=[llength $lanes] engines=$engines] \t]

foreach bus $buses {
  if {[dict get $bus mode] ne $mode} {
    continue
  }
  set name [dict get $bus name]
  set rule [dict get $bus rule]
  set targets [dict create]
  if {[dict exists $bus targets]} {
    foreach {pin key} [need_pins $name [dict get $bus targets]] {
      dict set targets $pin $key
    }
  }
  array unset ::leads

  # Bits and their nets
  set bits {}
  if {$rule eq "drivers"} {
    dict for {pin key} $targets {
      lappend bits $pin [driver_cone [pin_net $pin]]
    }
    set sources [lmap net [lsort -unique [lmap {pin nets} $bits {lindex $nets end}]] {net_driver $net}]
  } else {
    set sources {}
    set reached [dict create]
    foreach {pin key} [need_pins $name [dict get $bus sources]] {
      lappend sources $pin
      if {$rule eq "loads"} {
        lappend bits $pin [lsort -unique [load_cone [pin_net $pin]]]
        continue
      }
      lassign [target_cone [pin_net $pin]] nets pins
      set paired 0
      foreach target $pins {
        if {[dict get $targets $target] eq $key} {
          dict set reached $target 1
          set paired 1
        }
      }
      if {!$paired} {
        fail "bus $name: $pin_name($pin) reaches no target of its own bit"
      }
      lappend bits $pin $nets
    }
    foreach target [dict keys $targets] {
      if {![dict exists $reached $target]} {
        fail "bus $name: no source reaches $pin_name($target)"
      }
    }
  }

  # Length per bit and by layer
  # A bit's length is the wire that reaches its loads in operation, and its
  # reach the route from its source to the farthest target.
  set lengths {}
  set reaches {}
  set all_nets {}
  foreach {pin nets} $bits {
    lappend lengths [tcl::mathop::+ 0.0 {*}[lmap net $nets {dict get [net_tree $net] functional}]]
    lappend all_nets {*}$nets
    set first [expr {$rule eq "drivers" ? [lindex $nets end] : [pin_net $pin]}]
    set farthest 0.0
    foreach {end at} [bit_ends $first 0.0 $nets] {
      if {[dict size $targets] == 0 || [dict exists $targets $end]} {
        set farthest [expr {max($farthest, $at)}]
      }
    }
    lappend reaches $farthest
  }
  set all_nets [lsort -unique $all_nets]
  set layers [dict create]
  set total 0.0
  foreach net $all_nets {
    set tree [net_tree $net]
    set total [expr {$total + [dict get $tree total]}]
    dict for {layer length} [dict get $tree layers] {
      add_length layers $layer $length
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  set reach [tcl::mathfunc::max {*}$reaches]
  set functional [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  if {$longest <= 0 || $reach <= 0} {
    fail "bus $name has no routed length"
  }

  # Repeaters and other cells driving the bus's nets
  set repeaters [dict create]
  set synthesized_cells 0
  set logic_cells 0
  set scan_branches 0
  foreach net $all_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        incr scan_branches
        break
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver] || [lsearch -exact $sources $driver] >= 0} {
      continue
    }
    set inst [$driver getInst]
    set class [cell_class $inst]
    if {$class eq "repeater" && ![dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
      dict incr repeaters [[$inst getMaster] getName]
    } elseif {$class eq "repeater"} {
      incr synthesized_cells
    } elseif {$class eq "logic"} {
      incr logic_cells
    }
  }

  # Stations and timing
  set stage_targets $targets
  if {[dict exists $bus stage_targets]} {
    set stage_targets [dict create {*}[need_pins $name [dict get $bus stage_targets]]]
  }
  set cross [expr {[dict exists $bus cross] ? [dict get $bus cross] : ""}]
  set counts {}
  foreach {pin nets} $bits {
    set start [expr {$rule eq "drivers" ? [net_driver [lindex $nets end]] : $pin}]
    set best [stages [list $start] $stage_targets $cross 4]
    if {[dict size $best] == 0} {
      fail "bus $name: $pin_name($start) reaches no stage target"
    }
    lappend counts [tcl::mathfunc::min {*}[dict values $best]]
  }
  set timing_targets $stage_targets
  if {[dict exists $bus timing_targets]} {
    set timing_targets [dict create {*}[need_pins $name [dict get $bus timing_targets]]]
  }
  # Every path that ends at a target runs through the bus, the select of a
  # multiplexer on the way included. A bus that feeds logic counts the
  # paths from its sources.
  if {$rule eq "loads"} {
    set worst [worst_path $sources [dict keys $timing_targets]]
  } else {
    set worst [worst_path {} [dict keys $timing_targets]]
  }
  if {$worst eq ""} {
    fail "bus $name: no timed path from its sources to its targets"
  }
  lassign $worst slack cycles start end

  set layer_text [join [lmap {layer length} $layers {format %s:%.1f $layer $length}] ,]
  set repeater_text [join [lmap {cell count} $repeaters {format %s:%d $cell $count}] ,]
  puts $output [join [list bus name=$name mode=$mode bits=[llength $lengths] nets=[llength $all_nets] \
    longest=[format %.1f $longest] mean=[format %.1f $mean] reach=[format %.1f $reach] \
    branches=[format %.1f [expr {$total - $functional}]] layers=$layer_text repeaters=$repeater_text \
    synthesized_buffers=$synthesized_cells logic=$logic_cells scan_branches=$scan_branches \
    stations_min=[tcl::mathfunc::min {*}$counts] stations_max=[tcl::mathfunc::max {*}$counts] \
    slack=[format %.3f $slack] cycles=$cycles start=$start end=$end] \t]
}

# READ PATH STAGES
# Launch and capture registers of each core cycle from the read address to
# the lane sums. The chip times the stages that cross the engine's pins
# with the engine's timing view.
if {$mode eq "func"} {
  if {$level eq "sqm_chip"} {
    set read_stages {
      address
        {^u_engine[01]/l[12]_read_(?:address\[\d+\]|enable)$}
        {^u_l[12]_buffer\.u_macro/B_(?:ADDR\[\d+\]|MEN|REN)$}
      macro
        {^u_l[12]_buffer\.u_macro/B_DOUT\[\d+\]$}
        {^u_read_arbiter\.l[12]_read_data_q\[\d+\][^/]*/D$}
      transfer
        {^u_read_arbiter\.l[12]_read_data_q\[\d+\][^/]*/Q$}
        {^u_engine[01]/l[12]_read_data\[\d+\]$}
    }
  } else {
    set read_stages {
      window
        {^u_l[12]\.window_in\[\d+\][^/]*/Q$}
        {^u_l[12]\.window_previous\[\d+\][^/]*/D$}
      select
        {^u_l[12]\.window_(?:in|previous)\[\d+\][^/]*/Q$}
        {^u_l[12]\.wiped\[\d+\][^/]*/D$}
      spread
        {^u_l[12]\.wiped\[\d+\][^/]*/Q$}
        {^u_lanes\.(?:l1_group\[\d+\]|g_group\[0\]\.taps\[0\])\[\d+\][^/]*/D$}
      accumulate
        {^u_lanes\.(?:l1_group\[\d+\]|g_group\[\d+\]\.taps\[\d+\])\[\d+\][^/]*/Q$}
        {^u_lanes\.g_lane\[\d+\]\.u_lane\.sum_[iq]\[\d+\][^/]*/D$}
    }
  }
  foreach {name from to} $read_stages {
    set sources [pins_only $name $from]
    set targets [pins_only $name $to]
    set worst [worst_path $sources $targets]
    if {$worst eq ""} {
      fail "read stage $name: no timed path"
    }
    lassign $worst slack cycles start end
    puts $output [join [list stage name=$name launch=[llength $sources] capture=[llength $targets] \
      slack=[format %.3f $slack] cycles=$cycles start=$start end=$end] \t]
  }
}

# LANE OPERANDS
# Every lane must take its L1 sample through exactly one register (its
# group's copy) and its L2 sample through one tap more than its lag, so
# both operands reach the lane sums in the same cycle.
if {$level eq "sqm_engine" && $mode eq "func"} {
  set sum_pins [dict create {*}[need_pins lanes {^u_lanes\.g_lane\[(\d+)\]\.u_lane\.sum_[iq]\[\d+\][^/]*/D$}]]
  set l1_depth [stages [pins_only lanes {^u_l1\.wiped\[\d+\][^/]*/Q$}] \
    $sum_pins {^u_lanes\.l1_group\[} [expr {[llength $lanes] + 1}]]
  set l2_depth [stages [pins_only lanes {^u_l2\.wiped\[\d+\][^/]*/Q$}] \
    $sum_pins {^u_lanes\.g_group\[\d+\]\.taps\[} [expr {[llength $lanes] + 1}]]

  # Lanes of each group, one for each tap
  set taps [dict create]
  foreach name [lsearch -all -inline -regexp $pin_names {^u_lanes\.g_group\[\d+\]\.taps\[\d+\]\[}] {
    regexp {^u_lanes\.g_group\[(\d+)\]\.taps\[(\d+)\]} $name -> group tap
    dict set taps $group $tap 1
  }
  if {[tcl::mathop::+ 0 {*}[lmap {group tap_set} $taps {dict size $tap_set}]] != [llength $lanes]} {
    fail "the delay line has other than one tap for each of the [llength $lanes] lanes"
  }
  set first 0
  foreach group [lsort -integer [dict keys $taps]] {
    set group_sums {}
    set last [expr {$first + [dict size [dict get $taps $group]] - 1}]
    for {set lane $first} {$lane <= $last} {incr lane} {
      set pins [dict keys [dict filter $sum_pins value $lane]]
      foreach pin $pins {
        if {![dict exists $l1_depth $pin] || [dict get $l1_depth $pin] != 1} {
          fail "lane $lane: its L1 operand does not come through one group register ($pin_name($pin))"
        }
        if {![dict exists $l2_depth $pin] || [dict get $l2_depth $pin] != $lane + 1} {
          fail "lane $lane: its L2 operand does not come through [expr {$lane + 1}] taps ($pin_name($pin))"
        }
      }
      lappend group_sums {*}$pins
    }
    set copies [pins_only lanes [format {^u_lanes\.l1_group\[%d\]\[\d+\][^/]*/Q$} $group]]
    set group_taps [pins_only lanes [format {^u_lanes\.g_group\[%d\]\.taps\[\d+\]\[\d+\][^/]*/Q$} $group]]
    set l1_worst [worst_path $copies $group_sums]
    set l2_worst [worst_path $group_taps $group_sums]
    if {$l1_worst eq "" || $l2_worst eq ""} {
      fail "lane group $group: no timed path into its lane sums"
    }
    puts $output [join [list group group=$group first=$first last=$last l1_registers=1 \
      l2_registers=[expr {$first + 1}]-[expr {$last + 1}] \
      l1_slack=[format %.3f [lindex $l1_worst 0]] l1_cycles=[lindex $l1_worst 1] \
      l2_slack=[format %.3f [lindex $l2_worst 0]] l2_cycles=[lindex $l2_worst 1]] \t]
    set first [expr {$last + 1}]
  }
}

close $output
file rename -force $::env(BUS_TABLE).new $::env(BUS_TABLE)
