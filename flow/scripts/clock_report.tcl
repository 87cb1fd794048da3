# Clock arrival at the slow corner by sink group: flops, clock gates and SRAMs, with the spread of each
# and the offset of the SRAMs from the flops' mean.
proc clock_arrivals { pins } {
  set times {}
  foreach pin $pins {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    lappend times $arrival
  }
  return $times
}

proc clock_summary { label times } {
  if { [llength $times] == 0 } {
    utl::error FLW 871 "No clock arrival found for $label."
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "CLOCK %-10s %6d sinks  insertion min %6.1f mean %6.1f max %6.1f  spread %6.1f ps" \
    $label [llength $times] $low $mean $high [expr { $high - $low }]]
  return $mean
}

proc report_clock_arrivals { } {
  set flop_pins {}
  set gate_pins {}
  set sram_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[[$pin instance] cell] name]
    if { [string match ICG* $master] } {
      lappend gate_pins $pin
    } elseif { [string match *DF* $master] } {
      lappend flop_pins $pin
    }
  }
  foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
    set master [[[$pin instance] cell] name]
    if { [string match fake* $master] } {
      lappend sram_pins $pin
    }
  }
  set flop_mean [clock_summary flops [clock_arrivals $flop_pins]]
  clock_summary gates [clock_arrivals $gate_pins]
  set sram_mean [clock_summary srams [clock_arrivals $sram_pins]]
  puts [format "CLOCK SRAMs lead the flops by %.1f ps on average" [expr { $flop_mean - $sram_mean }]]
}
