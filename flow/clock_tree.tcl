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
# the buffer in place, because the wire to a far net adds much.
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
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin $clock]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $arrival]
      }
      [$buffer findITerm A] disconnect
    }
    if {$best eq ""} {
      fail "no net of the clock tree has room for the branch of $pin"
    }
    lassign $best error net arrival
    [$buffer findITerm A] connect $net
    puts [format "Clock: %s hung on %s, %.3f ns against %.3f ns at the registers" $pin [$net getName] $arrival $mean]
    incr index
  }
  estimate_parasitics -placement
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
