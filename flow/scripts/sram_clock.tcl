proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [string match *DF* [[$inst getMaster] getName]]
}

proc signal_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    return NULL
  }
  return $net
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rise arrival of the clock at a pin: late at SS (max) or early at FF (min).
proc clock_arrival { pin side } {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc distance { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [ord::dbu_to_microns [expr { abs($x1 - $x2) + abs($y1 - $y2) }]]
}

proc macro_arrival { macro side } {
  set times {}
  foreach iterm [dict get $::sram_macros $macro pins] {
    lappend times [clock_arrival [pin_name $iterm] $side]
  }
  return [mean $times]
}

# Flops within a few cells of the macro's pins: on the inputs the launch registers behind the BIST mux,
# on the outputs the registers that take the read data through a compare or a mux.
proc wrapper_flops { macro direction depth } {
  set flops [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    set net [signal_net $iterm]
    if { $net != "NULL" && [$iterm getIoType] == $direction } {
      lappend nets $net
    }
  }
  set seen [dict create]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ($direction == "INPUT") != [$iterm isOutputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        if { [is_flop $inst] } {
          dict set flops $inst 1
          continue
        }
        foreach pin [$inst getITerms] {
          set pin_net [signal_net $pin]
          if { $pin_net != "NULL" && ($direction == "INPUT") == [$pin isInputSignal] } {
            lappend next $pin_net
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $flops]
}

# Drivers on the flop's clock path, through buffers and clock gates, up to the port.
proc clock_drivers { flop } {
  set found {}
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    lappend found $driver
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [[$iterm getMTerm] getName] in {A CLK} } {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

# Outputs of the free-running register tree: every buffer reached from the clk port through buffers only.
proc free_running_drivers { } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  set found {}
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_clock_buffer $inst] && [[output_iterm $inst] getNet] != "NULL" } {
          lappend found [output_iterm $inst]
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Miss of a branch from the tree buffer at this arrival and distance, SS and FF together, counted in SS
# picoseconds, with the buffer size that suits it best. The branch delay is a line in distance at each
# corner, fitted to the branches as built with BUFx8 at the macro.
proc branch_miss { macro arrivals length } {
  set best ""
  foreach {cell offsets} $::sram_size_offsets {
    set miss 0.0
    foreach side {max min} arrival $arrivals offset $offsets {
      lassign [dict get $::branch_model $side] delay slope
      set error [expr { $arrival + $delay + $slope * $length + $offset - [dict get $::sram_macros $macro target_$side] }]
      set miss [expr { $miss + abs($error) * [dict get $::corner_weight $side] }]
    }
    if { $best == "" || $miss < $best } {
      set best $miss
    }
  }
  return $best
}

# A tap on the clock path of the macro's launch flops shares that path with them, and the derates on it
# cancel in the hold check at FF: a credit of 10% of the common arrival, in the share of launch flops
# below the tap.
proc choose_tap { macro } {
  set location [dict get $::sram_macros $macro location]
  set shares [dict get $::sram_macros $macro shares]
  set best ""
  foreach driver $::tree_drivers {
    lassign $driver iterm arrivals driver_location
    set length [distance $driver_location $location]
    if { $length > $::sram_reach } {
      continue
    }
    set cost [expr { [branch_miss $macro $arrivals $length] + $::sram_length_weight * $length }]
    if { [dict exists $shares $iterm] } {
      set cost [expr { $cost - $::sram_common_credit * [dict get $shares $iterm] * [lindex $arrivals 1] }]
    }
    if { $best == "" || $cost < [lindex $best 1] } {
      set best [list $iterm $cost]
    }
  }
  if { $best == "" } {
    utl::error FLW 866 "No free-running clock buffer within reach of [$macro getName]."
  }
  return [lindex $best 0]
}

proc macro_miss { macro } {
  set miss 0.0
  foreach side {max min} {
    set error [expr { [macro_arrival $macro $side] - [dict get $::sram_macros $macro target_$side] }]
    set miss [expr { $miss + abs($error) * [dict get $::corner_weight $side] }]
  }
  return $miss
}

proc place_beside { inst iterm } {
  set owner [$iterm getInst]
  lassign [$owner getLocation] x y
  $inst setLocation [expr { $x + [[$owner getMaster] getWidth] }] $y
}

proc update_arrivals { } {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

proc sram_clock_table { } {
  set leads {}
  foreach macro [dict keys $::sram_macros] {
    set line [format "SRAM %-42s" [$macro getName]]
    foreach side {max min} corner {SS FF} {
      set flops [mean [dict get $::sram_macros $macro flop_$side]]
      set lead [expr { $flops - [macro_arrival $macro $side] }]
      dict lappend leads $side $lead
      append line [format "  %s flops %6.1f lead %5.1f" $corner $flops $lead]
    }
    set tap [dict get $::sram_macros $macro tap]
    set buffer [dict get $::sram_macros $macro buffer]
    append line [format "  %s %s %.0f um" [[[$tap findITerm A] getNet] getName] [[$buffer getMaster] getName] \
      [distance [$tap getLocation] [$buffer getLocation]]]
    puts $line
  }
  foreach side {max min} corner {SS FF} {
    set values [dict get $leads $side]
    puts [format "SRAM lead over their flops at %s: min %.1f mean %.1f max %.1f ps" $corner \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# SRAM CLOCK BRANCHES
# Each macro's clock comes from a branch of two buffers: one beside a free-running tree buffer, whose
# arrival sets the macro's, and one beside the macro's clock pin. The tree then carries one buffer input
# and no stub, and the macro pin's 25 fF hangs on a short net of its own. Macro pins wired straight to
# the tree's nets slowed those nets, and near the north macros the tree has no net at the right arrival
# within reach of a short stub.
#
# The branch leads the mean of the wrapper's flops by 55 ps at SS and 30 ps at FF (the plan's early
# branch). The fakeram hold of 50 ps is the same at every corner, so it binds at FF, where the tree's
# delays shrink to about 0.53 of SS. A long branch wire shrinks less, so each tap is judged at both
# corners, with an FF miss weighted 1.5 times.
global sram_macros tree_drivers branch_model corner_weight sram_reach sram_length_weight sram_common_credit \
  sram_size_offsets
set sram_lead {max 55.0 min 30.0}
set corner_weight {max 1.0 min 1.5}
set sram_tolerance 4.0
set sram_reach 200.0
set sram_length_weight 0.1
set sram_common_credit 0.1
set branch_model {max {75.0 0.35} min {36.0 0.27}}
set tap_cell BUFx12_ASAP7_75t_L
# Delay of the macro buffer against BUFx8 at SS and FF, as measured on this tree
set sram_size_offsets {
  BUFx4_ASAP7_75t_L {18.0 7.0}
  BUFx5_ASAP7_75t_L {9.0 3.5}
  BUFx8_ASAP7_75t_L {0.0 0.0}
  BUFx10_ASAP7_75t_L {-8.0 -4.0}
  BUFx12f_ASAP7_75t_L {-14.0 -6.5}
}
set block [ord::get_db_block]

set tree_drivers {}
foreach iterm [free_running_drivers] {
  lassign [$iterm getAvgXY] valid x y
  set arrivals [list [clock_arrival [pin_name $iterm] max] [clock_arrival [pin_name $iterm] min]]
  lappend tree_drivers [list $iterm $arrivals [list $x $y]]
}

set sram_macros [dict create]
foreach iterm $::sram_clock_pins {
  dict update sram_macros [$iterm getInst] macro {
    dict lappend macro pins $iterm
  }
}
foreach macro [dict keys $sram_macros] {
  set launch [wrapper_flops $macro INPUT 4]
  set flops [lsort -unique [concat $launch [wrapper_flops $macro OUTPUT 4]]]
  if { [llength $launch] == 0 } {
    utl::error FLW 865 "No flop found beside [$macro getName]."
  }
  set shares [dict create]
  foreach flop $launch {
    foreach driver [clock_drivers $flop] {
      dict incr shares $driver
    }
  }
  dict for {driver count} $shares {
    dict set shares $driver [expr { double($count) / [llength $launch] }]
  }
  dict set sram_macros $macro shares $shares
  foreach side {max min} {
    set times {}
    foreach flop $flops {
      lappend times [clock_arrival "[$flop getName]/CLK" $side]
    }
    dict set sram_macros $macro flop_$side $times
  }
  foreach side {max min} {
    set target [expr { [mean [dict get $sram_macros $macro flop_$side]] - [dict get $sram_lead $side] }]
    dict set sram_macros $macro target_$side $target
  }
  lassign [[lindex [dict get $sram_macros $macro pins] 0] getAvgXY] valid x y
  dict set sram_macros $macro location [list $x $y]
}

# Branch buffers
# The macro's buffer goes just outside the halo, level with the clock pin, on the side that holds the pins.
set tap_master [[ord::get_db] findMaster $tap_cell]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach macro [dict keys $sram_macros] {
  lassign [dict get $sram_macros $macro location] x y
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu $::env(MACRO_HALO)]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set buffer_x [expr { [$box xMin] - $gap - [$buffer_master getWidth] }]
  } else {
    set buffer_x [expr { [$box xMax] + $gap }]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin [dict get $sram_macros $macro pins] {
    $pin connect $net
  }

  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set driver [choose_tap $macro]
  place_beside $tap $driver
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_branch_$index]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  [$tap findITerm A] connect [$driver getNet]
  dict set sram_macros $macro buffer $buffer
  dict set sram_macros $macro tap $tap
  dict set sram_macros $macro driver $driver
  incr index
}
update_arrivals

# Taps by measured delay
# Each round fits the branch delay to the branches as built and moves the taps that missed.
for { set round 0 } { $round < 3 } { incr round } {
  foreach side {max min} {
    set lengths {}
    set delays {}
    dict for {macro branch} $sram_macros {
      set tap [dict get $branch tap]
      lappend lengths [distance [$tap getLocation] [dict get $branch location]]
      lappend delays [expr { [macro_arrival $macro $side] - [clock_arrival "[$tap getName]/A" $side] }]
    }
    set length_mean [mean $lengths]
    set delay_mean [mean $delays]
    set covariance 0.0
    set variance 0.0
    foreach length $lengths delay $delays {
      set covariance [expr { $covariance + ($length - $length_mean) * ($delay - $delay_mean) }]
      set variance [expr { $variance + ($length - $length_mean) ** 2 }]
    }
    set slope [expr { $covariance / $variance }]
    dict set branch_model $side [list [expr { $delay_mean - $slope * $length_mean }] $slope]
  }
  utl::info FLW 867 [format "Branch delay %.1f ps + %.2f ps/um at SS, %.1f ps + %.2f ps/um at FF." \
    {*}[dict get $branch_model max] {*}[dict get $branch_model min]]

  set moved 0
  dict for {macro branch} $sram_macros {
    if { [macro_miss $macro] < $sram_tolerance } {
      continue
    }
    set driver [choose_tap $macro]
    if { $driver == [dict get $branch driver] } {
      continue
    }
    set tap [dict get $branch tap]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [$driver getNet]
    place_beside $tap $driver
    dict set sram_macros $macro driver $driver
    incr moved
  }
  if { $moved == 0 } {
    break
  }
  update_arrivals
}

# Buffer sizes
# The macro buffer's size trims what the choice of tap leaves. A new master drops the parasitics of its
# nets, so each size is judged on a fresh estimate.
set best_size [dict create]
foreach {cell offsets} $sram_size_offsets {
  set master [[ord::get_db] findMaster $cell]
  dict for {macro branch} $sram_macros {
    [dict get $branch buffer] swapMaster $master
  }
  update_arrivals
  dict for {macro branch} $sram_macros {
    set miss [macro_miss $macro]
    if { ![dict exists $best_size $macro] || $miss < [lindex [dict get $best_size $macro] 1] } {
      dict set best_size $macro [list $master $miss]
    }
  }
}
dict for {macro branch} $sram_macros {
  [dict get $branch buffer] swapMaster [lindex [dict get $best_size $macro] 0]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
update_arrivals
sram_clock_table
