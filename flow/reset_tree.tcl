# RESET TREES
# A reset net that reaches many registers gets a tree of buffers by
# location, as a clock does: leaf buffers beside groups of nearby loads,
# and levels above them until the driver has one load left. Left to
# design repair, such a net became one wire through all its loads with slew
# buffers strung along it, some 50 in a row, and missed recovery by 0.91 ns
# (run r05).
#
# Settings: reset_tree_min_loads (reset pins that make a net a reset net),
# reset_leaf_bin (um), reset_leaf_loads, reset_branch_loads and the buffer
# cells reset_leaf_cell and reset_branch_cell.

proc reset_nets {min_loads} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr count
      }
    }
    if {$count >= $min_loads} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Loads of a net as {pin x y}, at their cells' origins.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [iterm_name $iterm] $x $y]
    }
  }
  return $loads
}

# Groups of at most `most` loads that share a square bin of `size` um; a
# full bin is cut along x.
proc load_groups {loads size most} {
  set step [dbu $size]
  set bins {}
  foreach load $loads {
    lassign $load pin x y
    dict lappend bins "[expr {$x / $step}],[expr {$y / $step}]" $load
  }
  set groups {}
  foreach members [dict values $bins] {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $most} {
      lappend groups [lrange $members $first [expr {$first + $most - 1}]]
    }
  }
  return $groups
}

proc build_reset_tree {name} {
  set block [ord::get_db_block]
  set size $::reset_leaf_bin
  set most $::reset_leaf_loads
  set cell $::reset_leaf_cell
  set levels 0
  set buffers 0
  while {1} {
    set net [$block findNet $name]
    set loads [net_loads $net]
    if {[llength $loads] <= 1} {
      break
    }
    set groups [load_groups $loads $size $most]
    if {[llength $groups] >= [llength $loads]} {
      # Every load alone in its bin: wider bins.
      set size [expr {$size * 2}]
      continue
    }
    foreach group $groups {
      if {[llength $group] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load pin x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin]
      }
      set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name reset_tree -net_name reset_tree
      incr buffers
    }
    incr levels
    if {$levels > 8} {
      fail "the reset tree of $name does not close in 8 levels"
    }
    set size [expr {$size * 3}]
    set most $::reset_branch_loads
    set cell $::reset_branch_cell
  }
  puts "Reset: $name gets a tree of $buffers buffers in $levels levels"
}

set reset_roots [reset_nets $reset_tree_min_loads]
foreach name $reset_roots {
  build_reset_tree $name
}

# Design repair and timing repair rebuilt the trees of run r18 into chains
# of up to 18 buffers, most of them sg13g2_buf_1, which cost the chip's
# engine reset 0.9 ns of recovery. Each tree closes in one buffer, and keeps
# its cells and nets. The root net then has that buffer as its one load,
# and repair may buffer it for its driver.
if {[llength $reset_roots] > 0} {
  set tree_nets [get_nets -quiet reset_tree*]
  set tree_cells [get_cells -quiet reset_tree*]
  set_dont_touch $tree_nets
  set_dont_touch $tree_cells
  puts "Reset: [llength $tree_nets] tree nets and [llength $tree_cells] tree buffers kept from repair"
}
