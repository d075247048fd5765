# SPARE CELL GROUPS
# Groups of spare cells for metal-only fixes, fixed in two abutting rows on
# a regular grid over the standard-cell area and, in addition, beside the
# registers of the modules where fixes are most likely. The module
# centres come from the first placement. A group's tie cell holds every
# input of the group low, a flip-flop's clock and reset too, so the spare
# flops never leave reset and join no clock tree. Outputs stay open. The
# cells and their tie nets are don't-touch, so repair neither sizes nor
# buffers them, and the scan stitching skips the spare_* names.
set spare_rows {
  {sg13g2_sdfrbp_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_tielo}
  {sg13g2_dfrbp_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
}
set spare_tie sg13g2_tielo

proc spare_width {row} {
  set width 0
  foreach name $row {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# Boxes that no spare may overlap: macros, pads and other fixed cells,
# every placement blockage (halos, the keep-out and the partial ones) and
# the groups already placed.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc overlaps_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Pairs of abutting rows, each row as {x0 y0 x1 y1 site_width orient}.
proc spare_row_pairs {} {
  set by_bottom {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend by_bottom [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
  }
  set pairs {}
  dict for {bottom rows} $by_bottom {
    foreach lower $rows {
      if {![dict exists $by_bottom [lindex $lower 3]]} {
        continue
      }
      foreach upper [dict get $by_bottom [lindex $lower 3]] {
        if {[lindex $upper 0] < [lindex $lower 2] && [lindex $lower 0] < [lindex $upper 2]} {
          lappend pairs [list $lower $upper]
        }
      }
    }
  }
  return $pairs
}

# The legal place nearest to a point for a group: two abutting rows that
# both span it, clear of every obstacle, within a reach. Returns
# {x lower_row upper_row} or an empty list.
proc spare_site {x y reach pairs widths obstacles} {
  set best {}
  set best_distance {}
  set width [tcl::mathfunc::max {*}$widths]
  foreach pair $pairs {
    lassign $pair lower upper
    set dy [expr {abs([lindex $lower 3] - $y)}]
    if {$dy > $reach} {
      continue
    }
    set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
    set x1 [expr {min([lindex $lower 2], [lindex $upper 2]) - $width}]
    if {$x1 < $x0} {
      continue
    }
    set site [lindex $lower 4]
    set step [expr {$site * 10}]
    set wanted [expr {$x - $width / 2}]
    for {set dx 0} {$dx <= $reach} {incr dx $step} {
      foreach sign {1 -1} {
        set left [expr {min(max($wanted + $sign * $dx, $x0), $x1)}]
        set left [expr {$x0 + (($left - $x0) / $site) * $site}]
        set distance [expr {abs($left - $wanted) + $dy}]
        if {$distance > $reach} {
          continue
        }
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        set box_lower [list $left [lindex $lower 1] [expr {$left + [lindex $widths 1]}] [lindex $lower 3]]
        set box_upper [list $left [lindex $upper 1] [expr {$left + [lindex $widths 0]}] [lindex $upper 3]]
        if {[overlaps_any $box_lower $obstacles] || [overlaps_any $box_upper $obstacles]} {
          continue
        }
        set best [list $left $lower $upper]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Places one group at a site, ties its inputs and returns the boxes it takes.
proc place_spare_group {index site} {
  global spare_rows spare_tie
  set block [ord::get_db_block]
  lassign $site left lower upper
  set group [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${group}_tie]
  set tie ""
  set boxes {}
  set cells {}
  foreach row_cells $spare_rows row [list $upper $lower] {
    set x $left
    foreach name $row_cells {
      set master [[ord::get_db] findMaster $name]
      set cell [regsub {^sg13g2_} $name {}]
      set inst [odb::dbInst_create $block $master ${group}_$cell]
      $inst setOrient [lindex $row 5]
      $inst setLocation $x [lindex $row 1]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      if {$name eq $spare_tie} {
        set tie $inst
      }
      incr x [$master getWidth]
    }
    lappend boxes [list $left [lindex $row 1] $x [lindex $row 3]]
  }
  [$tie findITerm L_LO] connect $tie_net
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  return $boxes
}

# Centre of a module's cells, from the first placement. A module split
# round a macro has its mean over the macro, so the cell nearest the mean
# stands for it.
proc module_centre {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] == 0} {
    fail "no cells match $pattern for the spare groups"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# GRID AND MODULE POINTS
set core [[ord::get_db_block] getCoreArea]
set spare_points {}
set pitch_x [dbu $spare_pitch]
set pitch_y [dbu $spare_pitch]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    lappend spare_points [list grid $x $y]
  }
}
foreach {pattern count} $spare_modules {
  lassign [module_centre $pattern] x y
  set spread [dbu $spare_module_spread]
  for {set copy 0} {$copy < $count} {incr copy} {
    set angle [expr {2.0 * acos(-1) * $copy / $count}]
    set offset [expr {$count == 1 ? 0 : $spread}]
    lappend spare_points [list $pattern [expr {round($x + $offset * cos($angle))}] [expr {round($y + $offset * sin($angle))}]]
  }
}

# PLACEMENT
# A grid point in a macro or a blockage gets no group, because moving it to
# the nearest free rows would crowd the groups along the macro edges.
set pairs [spare_row_pairs]
set widths [lmap row $spare_rows {spare_width $row}]
set obstacles [spare_obstacles]
set groups 0
set skipped 0
foreach point $spare_points {
  lassign $point kind x y
  set reach [expr {$kind eq "grid" ? [dbu $spare_grid_reach] : [dbu $spare_module_reach]}]
  set site [spare_site $x $y $reach $pairs $widths $obstacles]
  if {$site eq ""} {
    if {$kind ne "grid"} {
      fail "no room for a spare group near $kind"
    }
    incr skipped
    continue
  }
  lappend obstacles {*}[place_spare_group $groups $site]
  puts [format "Spares: group %02d (%s) at %.2f %.2f" $groups $kind [microns [lindex $site 0]] [microns [lindex [lindex $site 1] 1]]]
  incr groups
}
puts "Spares: $groups groups of [llength [concat {*}$spare_rows]] cells, $skipped grid points in macros or blockages"
