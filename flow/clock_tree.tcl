# CLOCK TREE PROCEDURES

# Clock pins of the SRAMs that hang on a net, BIST clocks aside.
proc sram_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]
        && [string match *_CLK $name] && ![string match *BIST* $name]} {
      lappend found $iterm
    }
  }
  return $found
}

# Arrival of a clock's rising edge at a pin, late at the slow corner or
# early at the fast one, or an empty string where the clock does not reach.
proc clock_arrival {pin_name clock {side late}} {
  set scene [expr {$side eq "late" ? "slow" : "fast"}]
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin_name]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {$side eq "late" ? $late : $early}]
  }
  return ""
}

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Register clock pins of a clock, macros and clock gates left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc mean_late_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [clock_arrival $pin $clock]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clock arrival at the registers"
  }
  return [expr {$sum / $count}]
}

# Nets of the clock network below a net, through buffers and inverters,
# with the pin that drives each.
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [iterm_name $iterm]
      }
    }
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
        set output [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# SRAM CLOCK BRANCHES
# Each SRAM clock pin gets a buffer of its own beside the pin, hung on the
# net of the tree whose arrival puts the pin closest to the wanted lead over
# the register leaves. The nets whose own arrival looks right are tried with
# the buffer in place, because the wire to a far net adds much. Each try
# also counts how much later the net's own loads are clocked, since that
# wire delays the whole branch below the net: in run r16 a sample buffer's
# branch on a net four levels above the leaves made its registers up to
# 0.3 ns late against the rest of the top.
proc hang_sram_pins {clock root iterms lead {branch_delay 0.15} {max_fanout 8} {max_tries 40}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set mean [mean_late_arrival [register_clock_pins $clock] $clock]
  set target [expr {$mean - $lead}]
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    if {$driver eq ""} {
      set arrival 0.0
    } else {
      set arrival [late_arrival $driver]
    }
    # A tree net at the fanout limit takes no branch buffer.
    set loads [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
    if {$arrival ne "" && $arrival < $target && $loads < $max_fanout} {
      lappend candidates [list [expr {abs($target - $branch_delay - $arrival)}] $net $driver]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  if {[llength $candidates] == 0} {
    fail "no net of the clock tree arrives before [format %.3f $target] ns"
  }

  set index 0
  foreach iterm $iterms {
    set pin [iterm_name $iterm]
    set net_name "sram_clock_$index"
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    lassign [iterm_point $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm connect $output

    # Nets come in the order of their estimated arrival at the pin, with a
    # typical delay for the new buffer and its wire.
    set best ""
    set tried 0
    foreach candidate $candidates {
      lassign $candidate gap net driver
      if {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1) >= $max_fanout} {
        continue
      }
      if {[incr tried] > $max_tries} {
        break
      }
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [iterm_name $other] : [continue]}}]
      set loads_before [lmap load $loads {clock_arrival $load $clock}]
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin $clock]
      set delay 0.0
      foreach load $loads earlier $loads_before {
        set later [clock_arrival $load $clock]
        if {$earlier ne "" && $later ne ""} {
          set delay [expr {max($delay, $later - $earlier)}]
        }
      }
      set score [expr {abs($arrival - $target) + $delay}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $arrival $delay]
      }
      [$buffer findITerm A] disconnect
    }
    if {$best eq ""} {
      fail "no net of the clock tree has room for the branch of $pin"
    }
    lassign $best score net arrival delay
    [$buffer findITerm A] connect $net
    puts [format "Clock: %s hung on %s, %.3f ns against %.3f ns at the registers, the net's loads %.3f ns later" \
      $pin [$net getName] $arrival $mean $delay]
    incr index
  }
  estimate_parasitics -placement
}

# LEAF NETS
# The tree builder clusters registers without regard to the SRAMs, so a leaf
# can hold registers on both sides of a stack, and its buffer can stand
# across a stack from its registers: in run r16 one engine leaf ran 280 um
# around the stack to a single register, whose clock slew at the typical
# corner rose to 133.5 ps. A register across an SRAM from its leaf buffer
# moves to the nearest leaf of the same clock root that is on its side,
# within the reach, has room and is clocked within 30 ps of its own. A leaf
# buffer across an SRAM from the middle of its registers moves there, so
# that the wire around the stack is the input wire, driven by a larger
# buffer above. The legalizer places the buffers after.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          set leaf 0
        }
        lappend loads $iterm
      }
    }
    if {$leaf && $driver ne "" && [llength $loads] > 0 && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]
        && ![[$driver getInst] isFixed]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net above a chain of buffers: a clock gate's, a mux's or a pad's.
proc clock_root {net} {
  while {1} {
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Whether an SRAM lies between two points, so that a wire between them has
# to go round it.
proc across_sram {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set xmin [$box xMin]; set xmax [$box xMax]; set ymin [$box yMin]; set ymax [$box yMax]
    set spans_x [expr {min($x1, $x2) < $xmin && max($x1, $x2) > $xmax}]
    set spans_y [expr {min($y1, $y2) < $ymin && max($y1, $y2) > $ymax}]
    set overlaps_x [expr {max($x1, $x2) > $xmin && min($x1, $x2) < $xmax}]
    set overlaps_y [expr {max($y1, $y2) > $ymin && min($y1, $y2) < $ymax}]
    if {($spans_y && $overlaps_x) || ($spans_x && $overlaps_y)} {
      return 1
    }
  }
  return 0
}

proc distance {first second} {
  return [microns [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]]
}

proc tidy_clock_leaves {reach max_fanout {latency_match 0.03}} {
  estimate_parasitics -placement
  set leaves [leaf_nets]
  set arrivals {}
  foreach net $leaves {
    dict set arrivals [$net getName] [late_arrival [iterm_name [leaf_driver $net]]]
  }
  set roots {}
  foreach net $leaves {
    dict lappend roots [[clock_root $net] getName] $net
  }

  set regrouped 0
  foreach net $leaves {
    set root [[clock_root $net] getName]
    set here [iterm_point [leaf_driver $net]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set point [iterm_point $iterm]
      if {![across_sram $point $here]} {
        continue
      }
      set best ""
      foreach other [dict get $roots $root] {
        if {$other eq $net || [llength [$other getITerms]] - 1 >= $max_fanout} {
          continue
        }
        set own [dict get $arrivals [$net getName]]
        set their [dict get $arrivals [$other getName]]
        if {$own eq "" || $their eq "" || abs($own - $their) > $latency_match} {
          continue
        }
        set there [iterm_point [leaf_driver $other]]
        set gap [distance $point $there]
        if {$gap <= $reach && ![across_sram $point $there] && ($best eq "" || $gap < [lindex $best 0])} {
          set best [list $gap $other]
        }
      }
      if {$best ne ""} {
        puts [format "Clock: %s moves from %s (%.0f um) to %s (%.0f um)" [iterm_name $iterm] [$net getName] \
          [distance $point $here] [[lindex $best 1] getName] [lindex $best 0]]
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr regrouped
      }
    }
  }

  set moved 0
  foreach net $leaves {
    set driver [leaf_driver $net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      puts "Clock: [[$driver getInst] getName] drives nothing once its registers left, removed"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      continue
    }
    set points [lmap iterm $loads {iterm_point $iterm}]
    set middle [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
                     [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]
    set gap [distance $middle [iterm_point $driver]]
    # A leaf that the tree builder left far from the registers that it
    # drives (1.1 mm from its one register in run r18) moves to them too.
    if {[across_sram $middle [iterm_point $driver]] || $gap > $reach} {
      puts [format "Clock: leaf buffer %s moves %.0f um to the middle of its %d registers" [[$driver getInst] getName] $gap [llength $loads]]
      [$driver getInst] setLocation {*}$middle
      [$driver getInst] setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Clock: $regrouped registers moved to nearer leaves, $moved leaf buffers moved"
}

# A register clock net that a port, a pad or a clock mux drives got no tree,
# which the tree builder may do for a clock of ten registers or fewer.
proc buffer_bare_clocks {} {
  set block [ord::get_db_block]
  set bare {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set from_port [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set master [[$other getInst] getMaster]
        if {[$master isPad] || [string match sg13g2_mux* [$master getName]]} {
          set from_port 1
        }
      }
    }
    if {$from_port} {
      dict incr bare [$net getName]
    }
  }
  dict for {net count} $bare {
    puts "Clock: $net drives $count register pins without a tree, buffered"
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name clock_root
  }
}

# CLOCK REPORT
# Late arrival (slow corner) and early arrival (fast corner) at each group
# of clock pins: registers, SRAM clock pins and hardened blocks.
proc report_clock_levels {clocks file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "%-10s %-16s %6s %9s %9s %9s %9s %9s" clock group pins "late min" "late max" "late mean" skew "early min"]
  foreach clock $clocks {
    set groups {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        set group sram
      } elseif {[$master isBlock]} {
        set group block
      } elseif {[string match *lgcp* [$master getName]]} {
        set group gate
      } else {
        set group register
      }
      dict lappend groups $group $name
    }
    foreach group {register gate sram block} {
      if {![dict exists $groups $group]} {
        continue
      }
      set late {}
      set early {}
      set reached {}
      foreach pin [dict get $groups $group] {
        set late_value [clock_arrival $pin $clock late]
        set early_value [clock_arrival $pin $clock early]
        if {$late_value ne "" && $early_value ne ""} {
          lappend late $late_value
          lappend early $early_value
          lappend reached $pin
        }
      }
      if {[llength $late] == 0} {
        puts $channel [format "%-10s %-16s %6d   no arrival" $clock $group [llength [dict get $groups $group]]]
        continue
      }
      set late_min [tcl::mathfunc::min {*}$late]
      set late_max [tcl::mathfunc::max {*}$late]
      set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      puts $channel [format "%-10s %-16s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $group [llength $late] \
        $late_min $late_max $mean [expr {$late_max - $late_min}] [tcl::mathfunc::min {*}$early]]
      if {$group in {sram block}} {
        foreach pin $reached value $late {
          puts $channel [format "%-10s   %-40s %9.3f" $clock $pin $value]
        }
      }
    }
  }
  close $channel
  puts [exec cat $file]
}
