set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
set report_dir $build_dir/reports
file mkdir $report_dir

# KIT
proc read_kit {} {
  foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty $lib
  }
}

# Slow and fast corners, for the stages from the clock tree on, so that
# setup and hold are repaired where each binds.
proc read_kit_corners {} {
  define_corners slow fast
  foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(KIT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc fail {message} {
  puts "FLOW-STOP: $message"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOORPLAN
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc find_pad {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isPad] && ($inst_name eq "u_pad_$name" || [string match "u_pad_$name.*" $inst_name])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one pad cell for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc check_pad_count {} {
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
      if {![$inst isFixed]} {
        fail "pad [$inst getName] is not placed"
      }
      incr pads
    }
  }
  puts "Pads: $pads placed"
}

# Rows are cut back to the west edge of a box in the north-east corner.
proc remove_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($x0 - $origin_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    }
  }
}

proc macro_height {inst} {
  return [microns [[$inst getBBox] dy]]
}

proc macro_width {inst} {
  return [microns [[$inst getBBox] dx]]
}

# Placement blockages around a macro, clipped to the core.
proc add_halo {inst left below right above} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set x0 [expr {max([microns [$core xMin]], [microns [$box xMin]] - $left)}]
  set y0 [expr {max([microns [$core yMin]], [microns [$box yMin]] - $below)}]
  set x1 [expr {min([microns [$core xMax]], [microns [$box xMax]] + $right)}]
  set y1 [expr {min([microns [$core yMax]], [microns [$box yMax]] + $above)}]
  set inner_x0 [microns [$box xMin]]
  set inner_x1 [microns [$box xMax]]
  set inner_y0 [microns [$box yMin]]
  set inner_y1 [microns [$box yMax]]
  foreach region [list \
      [list $x0 $y0 $x1 $inner_y0] \
      [list $x0 $inner_y1 $x1 $y1] \
      [list $x0 $inner_y0 $inner_x0 $inner_y1] \
      [list $inner_x1 $inner_y0 $x1 $inner_y1]] {
    lassign $region a b c d
    if {$c > $a && $d > $b} {
      create_blockage -region $region
    }
  }
}

# Height of the Metal1 supply pin of the smallest inverter.
proc supply_rail_width {} {
  set master [[ord::get_db] findMaster sg13g2_inv_1]
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal1"} {
        return [microns [$box getDY]]
      }
    }
  }
  fail "no Metal1 supply pin on sg13g2_inv_1"
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# SCAN TERMINALS
# A port by name, or a pin as instance/pin.
proc stitch_terminal {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list port $bterm]
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$split < 0 || $inst eq "NULL"} {
    fail "scan terminal $name not found"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "scan terminal $name not found"
  }
  return [list pin $iterm]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Middle of a pin, or of its cell where the pin has no shape.
proc iterm_point {iterm} {
  if {[catch {$iterm getAvgXY} point] || [lindex $point 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $point 1 2]
}

proc terminal_point {terminal} {
  lassign $terminal kind object
  if {$kind eq "port"} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terminal_net {terminal} {
  lassign $terminal kind object
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$object getId]_$kind"]
    $object connect $net
  }
  return $net
}

# CONSTRAINTS
# Every warning while the SDC is read stops the flow, because a constraint
# that matches nothing is reported only as a warning.
proc read_constraints {} {
  set log $::report_dir/read_sdc.log
  log_begin $log
  read_sdc $::env(SDC)
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  set faults [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $faults] > 0} {
    fail "constraints do not read cleanly:\n[join $faults \n]"
  }

  # The scan enable stays free, so that shift paths are timed and repaired
  # with the functional ones and scan_en gets a buffer tree. Where the SDC
  # holds it by case analysis (operation), it takes half the core clock
  # period, as the other boundary inputs do, unless the level's settings
  # give it another budget. The shift constraints leave it free with the
  # tester's timing, which stands. test_mode keeps the SDC's case analysis,
  # because freed it would put the core clock on every band and SPI register
  # through the test clock muxes and time false crossings.
  set channel [open $::env(SDC)]
  set sdc_text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_en\]} $sdc_text]} {
    set budget [expr {0.5 * [get_property [get_clocks clk_core] period]}]
    if {[info exists ::scan_enable_budget]} {
      set budget $::scan_enable_budget
    }
    unset_case_analysis [get_ports scan_en]
    set_input_delay $budget -clock clk_core [get_ports scan_en]
    # scan_en switches only in shift, where the core clock runs every
    # register, so its paths into the other clocks' registers are false.
    foreach clock [all_clocks] {
      if {[get_name $clock] ne "clk_core"} {
        set_false_path -from [get_ports scan_en] -to $clock
      }
    }
  }

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # Wire estimates from the technology LEF of the layers that carry most of
  # the signal and clock wiring.
  set_wire_rc -signal -layers {Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Scan shift runs every flop on the core clock, so a chain link from one
# functional clock to another is timed only in the shift mode. The flow cuts
# those links between functional clocks, and times links within a clock.
proc cut_scan_crossings {} {
  set scan_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_pins] == 0} {
    return
  }
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        set_false_path -from $from -through $scan_pins -to $to
      }
    }
  }
}

# SRAM HOLD MARGIN
# The SRAM inputs get the hold margin that the kit's macros were seen to
# need, and the registers a smaller one, which saves hold buffers. An
# uncertainty set on a pin replaces the clock's own, so the SRAM clock pins
# carry the clock's hold uncertainty plus the difference of the margins.
# The SRAM inputs' worst hold slack must then move by exactly that
# difference, or clock_hold_uncertainty no longer matches the constraints.
# In test mode the SRAM enables are held off, so the shift constraints time
# no SRAM input, and a pass under them may find none.
proc sram_pins {kind} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set name [$mterm getName]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$kind eq "clock" ? [string match *_CLK $name] && ![string match *BIST* $name] : ![string match *_CLK $name]} {
        lappend pins [iterm_name $iterm]
      }
    }
  }
  return $pins
}

proc sram_hold_slack {{corner ""}} {
  set options {}
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set worst ""
  foreach end [find_timing_paths -path_delay min -to [get_pins [sram_pins input]] -group_path_count 1 {*}$options] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc add_sram_hold_margin {{required 1}} {
  set pins [sram_pins clock]
  if {[llength $pins] == 0} {
    return
  }
  set extra [expr {$::hold_margin_sram - $::hold_margin}]
  set before [sram_hold_slack]
  if {$before eq "" && !$required} {
    puts "SRAM hold margin: no timed path ends at an SRAM input under these constraints"
    return
  }
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $extra}] [get_pins $pins]
  set after [sram_hold_slack]
  if {$before eq "" || $after eq ""} {
    fail "no timed path ends at an SRAM input"
  }
  if {abs($before - $after - $extra) > 0.0005} {
    fail [format "the SRAM clock pins' hold uncertainty moves the SRAM inputs' hold slack by %.3f ns, not %.3f ns: clock_hold_uncertainty (%.3f ns) does not match the constraints" [expr {$before - $after}] $extra $::clock_hold_uncertainty]
  }
  puts [format "SRAM hold margin: %.3f ns on %d clock pins, worst SRAM input hold slack %.3f ns before, %.3f ns after" \
          [expr {$::clock_hold_uncertainty + $extra}] [llength $pins] $before $after]
}

# The SRAM inputs' worst hold slack under the constraints alone, at each
# corner, against the SRAM margin.
proc report_sram_hold {report {required 1}} {
  set pins [sram_pins clock]
  if {[llength $pins] == 0} {
    return 0
  }
  unset_clock_uncertainty -hold [get_pins $pins]
  set channel [open $report w]
  if {!$required && [sram_hold_slack] eq ""} {
    puts $channel "no timed path ends at an SRAM input under these constraints"
    close $channel
    return 0
  }
  puts $channel [format "%-8s %14s %12s %s" corner "hold slack" margin result]
  set short 0
  foreach corner [sta::corners] {
    set name [$corner name]
    set slack [sram_hold_slack $name]
    if {$slack eq ""} {
      close $channel
      fail "no timed path ends at an SRAM input at the $name corner"
    }
    set met [expr {$slack >= $::hold_margin_sram - 0.0005}]
    if {!$met} {
      incr short
    }
    puts $channel [format "%-8s %11.3f ns %9.3f ns %s" $name $slack $::hold_margin_sram [expr {$met ? "met" : "short"}]]
  }
  close $channel
  puts [exec cat $report]
  add_sram_hold_margin $required
  return $short
}

proc check_endpoints {} {
  set log $::report_dir/check_setup.log
  log_begin $log
  check_setup -verbose -unconstrained_endpoints
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp {Warning: There (is|are) [0-9]+ } $text]} {
    fail "timing setup is incomplete, see $log"
  }
}

# ROUTING CHECKS
# Overflow from the summary line of a global route log.
proc route_overflow {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    fail "no congestion summary in $log"
  }
  return $overflow
}

proc router_violations {report} {
  if {![file exists $report]} {
    fail "the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Parasitics of the routed wires for each corner. The kit's rules are
# nominal, so the slow and fast corners scale every capacitance by the
# spread of the kit's other rule sets.
set corner_capacitance {slow 1.12 typ 1 fast 0.88}

proc write_corner_spefs {stem} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) {*}$::extraction_options
  write_spef $stem.spef
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  file delete $stem.spef
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    fail "the extracted SPEF has no capacitance unit of 1 PF"
  }
  foreach {corner scale} $::corner_capacitance {
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
  }
}

proc read_routed_parasitics {} {
  set stem $::build_dir/routed
  write_corner_spefs $stem
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  foreach corner {slow typ fast} {
    file delete ${stem}_$corner.spef
  }
}

# PLACEMENT CHECKS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [[$other getBBox] getBox]
      if {[string compare $name [$other getName]] < 0
          && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
          && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    fail "illegal macro placement:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    fail "[llength $faults] supply pins are unconnected, first: [lrange $faults 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
      # A chip's grid is fed at its supply pads, which the check does not
      # take for terminals.
      set options {}
      if {[info exists ::grid_fed_by_pads] && $::grid_fed_by_pads} {
        set options -dont_require_terminals
      }
      if {[catch {check_power_grid -net [$net getName] {*}$options} result]} {
        fail "supply net [$net getName] fails the grid check: $result"
      }
    }
  }
  puts "Supplies: every supply pin is connected"
}

# REPORTS
# Row area that no macro, blockage or pad covers.
proc free_row_area {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ([[$inst getMaster] isBlock] || [[$inst getMaster] isPad])} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach obstacle $obstacles {
      if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
        set a [expr {max([$obstacle xMin], [$box xMin])}]
        set b [expr {min([$obstacle xMax], [$box xMax])}]
        if {$b > $a} {
          lappend spans [list $a $b]
        }
      }
    }
    set covered 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      set a [expr {max($a, $reach)}]
      if {$b > $a} {
        incr covered [expr {$b - $a}]
        set reach $b
      }
    }
    set free [expr {$free + [microns [expr {[$box dx] - $covered}]] * [microns [$box dy]]}]
  }
  return $free
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free [free_row_area]
  set report $::report_dir/$stage.rpt
  set channel [open $report w]
  puts $channel "stage $stage"
  puts $channel [format "core area        %12.0f um2" $core_area]
  puts $channel [format "macro area       %12.0f um2" $macro_area]
  puts $channel [format "free row area    %12.0f um2" $free]
  puts $channel [format "standard cells   %12d" $cells]
  puts $channel [format "cell area        %12.0f um2" $cell_area]
  puts $channel [format "utilization      %12.1f %% of the free core" [expr {100.0 * $cell_area / $free}]]
  puts $channel [format "worst slack      %12.3f ns (setup)" [sta::worst_slack -max]]
  puts $channel [format "total neg. slack %12.3f ns" [sta::total_negative_slack -max]]
  puts $channel [format "limit violations %12d (slew, load, fanout)" [limit_violations]]
  if {[llength [sta::corners]] > 1} {
    puts $channel [format "worst hold slack %12.3f ns" [sta::worst_slack -min]]
    puts $channel [format "total neg. hold  %12.3f ns" [sta::total_negative_slack -min]]
  }
  close $channel
  puts [exec cat $report]
}
