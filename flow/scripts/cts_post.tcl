source flow/scripts/clock_report.tcl

# SRAM CLOCK TAPS
# Each SRAM clock pin joins the net that drives the nearest leaf buffer of the free-running register tree,
# one level above it, so the macro is clocked two buffers ahead of the flops beside it (the plan's early
# branch). Tapped at the leaf buffer's own input, the macros still came out 38 ps after the flops.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# True where the net is reached from the clk port through buffers only, with no clock gate on the way.
proc free_running { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk" } {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![is_clock_buffer $driver] } {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

proc drives_flops { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] == "CLK" && [string match {*DF*} [$master getName]] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if { ![is_clock_buffer $inst] } {
    continue
  }
  set out [output_net $inst]
  set in [input_net $inst]
  if { $out == "NULL" || $in == "NULL" || ![drives_flops $out] || ![free_running $in] } {
    continue
  }
  lappend leaves $inst
}
if { [llength $leaves] == 0 } {
  utl::error FLW 863 "No free-running leaf buffer found on the clock tree."
}

foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [input_net $best]
  set parent NULL
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      set parent [$driver getInst]
    }
  }
  if { $parent != "NULL" && [is_clock_buffer $parent] } {
    set net [input_net $parent]
  }
  $iterm connect $net
  utl::info FLW 864 [format "%s clock tapped ahead of %s, %.1f um away" \
    [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# PORT BUDGETS
# The tree now sets the registers' mean clock arrival, which the port budgets count from.
set ::clock_tree_built 1
source $::env(PORGY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Clock arrivals before repair"
report_clock_arrivals

# TIMING REPAIR
# Setup first, unless left out as in placement, then hold at both corners with margin.
if { $::env(PORGY_SETUP_REPAIR) } {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
}
# The stock cap of 20% new buffers stopped hold repair with misses left.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Clock arrivals after repair"
report_clock_arrivals
