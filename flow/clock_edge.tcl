# CLOCK ARRIVAL BY GROUP OF REGISTERS
# Flat, from the hand-off netlists and one corner's SPEF files: the late
# arrival of clk_core at the registers that it alone clocks, clock gates and
# SRAMs left out. The top's registers are grouped by place (the logic column
# east of the engines, the read registers west of them along the sample
# buffers, the scan links, the rest), and the engines' registers form the
# group on the other side of their edge. A register more than 2 ns from the
# median of its side is left out of the means.
foreach lib $::env(EDGE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(EDGE_NETLISTS) {
  read_verilog $netlist
}
link_design sqm_chip
set handoff $::env(EDGE_HANDOFF)
set corner $::env(EDGE_CORNER)
read_spef $handoff/sqm_chip/sqm_chip_$corner.spef
foreach instance {u_engine0 u_engine1} {
  read_spef -path $instance $handoff/sqm_engine/sqm_engine_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(EDGE_SDC)

# PLACES
# The column starts at the engines' east edge, from the chip's DEF and the
# engine's LEF.
set channel [open $handoff/sqm_engine/sqm_engine.lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel] -> engine_width engine_height]} {
  puts "CLOCK EDGE FAIL: no SIZE in the engine's LEF"
  exit 1
}
close $channel
set places {}
set units 0
set channel [open $::env(EDGE_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*- (\S+) \S+ .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name status x y]} {
    dict set places [string map {\\ {}} $name] [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
close $channel
if {$units == 0 || ![dict exists $places u_engine0]} {
  puts "CLOCK EDGE FAIL: no units or no u_engine0 in $::env(EDGE_DEF)"
  exit 1
}
set column_x [expr {[lindex [dict get $places u_engine0] 0] + $engine_width}]

# ARRIVALS
set groups {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match RM_* $ref] || [string match *lgcp* $ref] || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set name [get_full_name $cell]
  if {[string match u_engine* $name]} {
    set group engines
  } elseif {[string match u_scan_link.* $name]} {
    set group "scan links"
  } elseif {![dict exists $places $name]} {
    puts "CLOCK EDGE FAIL: $name is not in $::env(EDGE_DEF)"
    exit 1
  } elseif {[lindex [dict get $places $name] 0] >= $column_x} {
    set group "logic column"
  } elseif {[string match u_read_arbiter.* $name]} {
    set group "read side"
  } else {
    set group "other top"
  }
  dict lappend groups $group $arrival
  if {$group ne "engines"} {
    dict lappend groups "top, all" $arrival
  }
}
foreach group {engines "top, all"} {
  if {![dict exists $groups $group]} {
    puts "CLOCK EDGE FAIL: no arrival in the group $group"
    exit 1
  }
}

# REPORT
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set medians [dict create engines [median [dict get $groups engines]] top [median [dict get $groups "top, all"]]]
set channel [open $::env(EDGE_REPORT) w]
puts $channel [format "%-14s %9s %6s %9s %9s %9s %9s" group registers kept "mean (ns)" "min (ns)" "max (ns)" "spread"]
set means {}
foreach group {"logic column" "read side" "scan links" "other top" "top, all" engines} {
  if {![dict exists $groups $group]} {
    continue
  }
  set values [dict get $groups $group]
  set median [dict get $medians [expr {$group eq "engines" ? "engines" : "top"}]]
  set kept [lmap value $values {expr {abs($value - $median) < 2.0 ? $value : [continue]}}]
  set mean [expr {[tcl::mathop::+ {*}$kept] / [llength $kept]}]
  dict set means $group $mean
  set low [tcl::mathfunc::min {*}$kept]
  set high [tcl::mathfunc::max {*}$kept]
  puts $channel [format "%-14s %9d %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] [llength $kept] $mean $low $high \
    [expr {$high - $low}]]
}
puts $channel [format "engine mean - top mean: %+.3f ns (%s corner)" \
  [expr {[dict get $means engines] - [dict get $means "top, all"]}] $corner]
close $channel
puts [exec cat $::env(EDGE_REPORT)]
