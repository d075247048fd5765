# SCAN CHAINS BY LOCATION
# Each chain in scan_chains runs from its source (a port, or the output pin
# of an input pad) through its share of the scan flops to the first sink,
# then through any later pairs (a block's scan output to the next sink).
# A sink written last:PATTERN is the flop that the pattern names: it ends
# the chain's segment, and its output already drives what follows.
set block [ord::get_db_block]

# A tie cell left without a load goes with its net.
proc drop_if_idle {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

# The old driver of a scan output (a tie, or a port buffer behind one) goes
# once it drives nothing else.
proc drop_driver {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend inputs [$other getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    drop_if_idle $net
  }
}

# Drives a sink from a net: a pin is moved onto it, a port gets a buffer.
proc drive_sink {sink net name} {
  lassign $sink kind object
  set old [$object getNet]
  if {$old eq $net} {
    return
  }
  if {$kind eq "pin"} {
    $object disconnect
    $object connect $net
  } else {
    if {$old eq "NULL"} {
      set old [odb::dbNet_create [ord::get_db_block] [$object getName]]
      $object connect $old
    }
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        drop_driver $iterm
      }
    }
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old
  }
  drop_if_idle $old
}

proc buffer_drives {net bterm} {
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] eq [$bterm getNet]} {
      return 1
    }
  }
  return 0
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# FLOPS
set scan_masters [dict values $scan_twin]
set all_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend all_flops [list $inst $x $y]
  }
}
# Flops that end a segment stay out of the split by location.
set last_flops {}
foreach spec $scan_chains {
  set sink [lindex $spec 1]
  if {![string match last:* $sink]} {
    lappend last_flops {}
    continue
  }
  set pattern [string range $sink 5 end]
  # Names are matched without the database's escapes.
  set matched {}
  foreach flop $all_flops {
    if {[string match $pattern [string map {\\ {}} [[lindex $flop 0] getName]]]} {
      lappend matched [lindex $flop 0]
    }
  }
  if {[llength $matched] != 1} {
    fail "the segment end $pattern names [llength $matched] scan flops, not one"
  }
  lappend last_flops [lindex $matched 0]
}
set last_names [lmap inst $last_flops {expr {$inst eq {} ? {} : [$inst getName]}}]
set flops {}
foreach flop $all_flops {
  if {[[lindex $flop 0] getName] ni $last_names} {
    lappend flops $flop
  }
}
set axis [expr {$scan_split_axis eq "x" ? 1 : 2}]
set flops [lsort -integer -index $axis $flops]
set count [llength $scan_chains]
set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
set groups {}
for {set k 0} {$k < $count} {incr k} {
  lappend groups [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
}

# ORDER AND CONNECT
set lengths {}
foreach spec $scan_chains group $groups last $last_flops {
  set source [stitch_terminal [lindex $spec 0]]
  if {$last eq ""} {
    set sink [stitch_terminal [lindex $spec 1]]
  }
  lassign [terminal_point $source] px py

  # Nearest neighbour from the source.
  set order {}
  set left $group
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $flop 0]
    lassign [lrange $flop 1 2] px py
  }

  # CLOCK DOMAINS
  # Where scan_home_clock is set, a chain passes from one other clock to the
  # next only through registers of the home clock, whose crossings with each
  # of them the constraints bound. Each other clock's flops, in their order
  # or reversed, go between two neighbours in the home clock's order, where
  # the two links that this adds are shortest, and no two of them between the
  # same pair.
  if {[info exists scan_home_clock]} {
    set by_clock {}
    foreach inst $order {
      set pin [get_pins -quiet "[$inst getName]/CLK"]
      set clocks {}
      if {$pin ne ""} {
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
      }
      if {[llength $clocks] != 1} {
        fail "scan flop [$inst getName] has the clocks {$clocks}, not one"
      }
      dict lappend by_clock [lindex $clocks 0] $inst
    }
    set home {}
    if {[dict exists $by_clock $scan_home_clock]} {
      set home [dict get $by_clock $scan_home_clock]
    }
    set others {}
    foreach clock [lsort [dict keys $by_clock]] {
      if {$clock ne $scan_home_clock} {
        lappend others $clock
      }
    }
    # A segment that ends in a given flop may put a sequence after its last
    # home flop; otherwise a home flop follows every sequence.
    set last_gap [expr {$last ne "" ? [llength $home] - 1 : [llength $home] - 2}]
    if {[llength $others] > 0 && $last_gap + 1 < [llength $others]} {
      fail "the chain from [lindex $spec 0] has [llength $home] flops on $scan_home_clock for [llength $others] other clocks"
    }
    set after {}
    foreach clock $others {
      set sequence [dict get $by_clock $clock]
      set best {}
      foreach candidate [list $sequence [lreverse $sequence]] {
        lassign [[lindex $candidate 0] getLocation] fx fy
        lassign [[lindex $candidate end] getLocation] lx ly
        for {set gap 0} {$gap <= $last_gap} {incr gap} {
          if {[dict exists $after $gap]} {
            continue
          }
          lassign [[lindex $home $gap] getLocation] ax ay
          set cost [expr {abs($ax - $fx) + abs($ay - $fy)}]
          if {$gap + 1 < [llength $home]} {
            lassign [[lindex $home [expr {$gap + 1}]] getLocation] bx by
            set cost [expr {$cost + abs($bx - $lx) + abs($by - $ly)}]
          }
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $gap $candidate]
          }
        }
      }
      dict set after [lindex $best 1] [lindex $best 2]
      puts [format "Scan: chain from %s passes %d flops on %s after its %s flop %d, %.0f um of links" \
              [lindex $spec 0] [llength $sequence] $clock $scan_home_clock [lindex $best 1] [microns [lindex $best 0]]]
    }
    set order {}
    for {set index 0} {$index < [llength $home]} {incr index} {
      lappend order [lindex $home $index]
      if {[dict exists $after $index]} {
        lappend order {*}[dict get $after $index]
      }
    }
  }

  # A synchronizer's first stage never ends a chain segment, so the nearest
  # flop before it that may end one is moved to the end.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set allowed 1
    foreach pattern $scan_never_last {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      break
    }
  }
  if {$index < 0} {
    fail "no flop may end the chain from [lindex $spec 0]"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  if {$last ne ""} {
    lappend order $last
  }

  set net [terminal_net $source]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }
  if {$last eq ""} {
    drive_sink $sink $net "scan_out_buffer_[llength $lengths]"
  }
  foreach {from to} [lrange $spec 2 end] {
    drive_sink [stitch_terminal $to] [terminal_net [stitch_terminal $from]] "scan_out_buffer_[llength $lengths]"
  }
  lappend lengths [llength $order]
}

# CHAIN WALK
# Each chain is traced from its source through the scan data pins, and must
# reach its sink after exactly its own flops.
foreach spec $scan_chains length $lengths last $last_flops {
  set net [terminal_net [stitch_terminal [lindex $spec 0]]]
  set walked 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    incr walked
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  if {$last ne ""} {
    set reached [expr {[[$last findITerm Q] getNet] eq $net}]
  } else {
    set sink [stitch_terminal [lindex $spec 1]]
    set reached [expr {[lindex $sink 0] eq "pin" ? [[lindex $sink 1] getNet] eq $net : [buffer_drives $net [lindex $sink 1]]}]
  }
  if {$walked != $length || !$reached} {
    fail "chain from [lindex $spec 0] walks $walked of $length flops and [expr {$reached ? {} : {does not }}]reach [lindex $spec 1]"
  }
}

set open 0
foreach flop $all_flops {
  if {[[[lindex $flop 0] findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  fail "$open scan flops are left out of the chains"
}
puts "Scan: [llength $lengths] chains of [join $lengths {, }] flops"
