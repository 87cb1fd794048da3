# UNIT CLOCK GATES
# The tree stops at the clock gates and cluster buffers and balances their inputs only. Each top-level
# gate whose registers lead the free-running registers by more than half a stage gets buffers ahead of
# its clock pin, one for each BUFx12 stage of lead (flow-15: 476 gates). A gate whose registers lag, as
# a unit gate over register-bank gates does, is left as it is.
proc gate_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Rise arrivals at SS of the flops below a net, through buffers and clock gates.
proc flop_arrivals_below { net } {
  set times {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match *DF* $master] } {
          lappend times [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        } elseif { [string match BUF* $master] || [string match ICG* $master] } {
          if { [gate_output_net $inst] != "NULL" } {
            lappend next [gate_output_net $inst]
          }
        }
      }
    }
    set nets $next
  }
  return $times
}

set gate_stage 25.0
set gate_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block [ord::get_db_block]

# Free-running registers and top-level gates
set free_times {}
set top_gates {}
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match *DF* $master] } {
        lappend free_times [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      } elseif { [string match ICG* $master] } {
        lappend top_gates $inst
      } elseif { [string match BUF* $master] && [gate_output_net $inst] != "NULL" } {
        lappend next [gate_output_net $inst]
      }
    }
  }
  set nets $next
}
set free_mean [expr { [tcl::mathop::+ {*}$free_times] / [llength $free_times] }]

set index 0
foreach gate $top_gates {
  set times [flop_arrivals_below [gate_output_net $gate]]
  if { [llength $times] == 0 } {
    continue
  }
  set lead [expr { $free_mean - [tcl::mathop::+ {*}$times] / [llength $times] }]
  set stages [expr { int(round($lead / $gate_stage)) }]
  if { $stages < 1 } {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $gate_buffer gate_delay_buffer_$index]
    $buffer setLocation [expr { $x + ($stage + 1) * [$gate_buffer getWidth] }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block gate_delay_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }
  $clock_pin connect $net
  utl::info FLW 868 [format "%s: %d registers %.1f ps early, %d buffers ahead of the gate" \
    [$gate getName] [llength $times] $lead $stages]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
