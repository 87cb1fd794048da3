# Scan chains are stitched by location after global placement. The die is cut into as many strips as
# chains, each with the same number of flops; a chain runs north through the west half of its strip and
# back south through the east half, grouping flops by clock within each step. SDFH has only QN, so each
# stage inverts the shifted data. Each scan port gets a buffer of its own beside its pin, since the
# placement's port buffering found the scan inputs unread and the scan outputs tied (flow-16: 22 of 32
# scan ports without a buffer after placement, six after routing, which sign-off's electrical check
# counts). The port buffers that global placement added get their supplies here too.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc net_of { iterm_or_bterm } {
  set net [$iterm_or_bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  return $net
}

# The net that drives this one through buffers and inverters, or the net itself.
proc source_net { net } {
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# RESET SYNCHRONIZER
# The first stage may feed only the second, so the pair stays together in one chain, first stage ahead.
set reset_net [net_of [$block findBTerm rst_n]]
set first ""
foreach inst $flops {
  if { [string first "u_reset_sync." [$inst getName]] == 0 \
    && [source_net [[$inst findITerm D] getNet]] == $reset_net } {
    set first $inst
  }
}
if { $first == "" } {
  utl::error FLW 841 "no scan flop of u_reset_sync samples rst_n"
}
set second ""
set first_output [[$first findITerm QN] getNet]
foreach inst $flops {
  if { [string first "u_reset_sync." [$inst getName]] == 0 \
    && [source_net [[$inst findITerm D] getNet]] == $first_output } {
    set second $inst
  }
}
if { $second == "" } {
  utl::error FLW 842 "no second synchronizer stage follows [$first getName]"
}

# STITCH UNITS
# A unit is a run of flops that stays together, placed at the mean of its flops.
set units {}
foreach inst $flops {
  if { $inst == $first || $inst == $second } {
    continue
  }
  lappend units [list {*}[$inst getLocation] [list $inst]]
}
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
lappend units [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] [list $first $second]]

# STRIPS
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set strips {}
set strip {}
set filled 0
foreach unit $units {
  lappend strip $unit
  incr filled [llength [lindex $unit 2]]
  if { [llength $strips] < $chain_count - 1 && $filled >= $total * ([llength $strips] + 1) / $chain_count } {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# SCAN PORTS
# Chain i runs from scan_in[i] to scan_out[i]. The strips go to the chains in the order of their scan_in pins.
set chains {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 843 "no scan_in\[$i\] or scan_out\[$i\]"
  }
  lassign [$scan_in getFirstPinLocation] placed x y
  lappend chains [list $x $scan_in $scan_out]
}
set chains [lsort -integer -index 0 $chains]

# PORT BUFFERS
# A buffer stands on the core's edge level with the port's pin; detailed placement legalizes it.
proc port_buffer { bterm name } {
  set block [ord::get_db_block]
  set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core_box [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] placed x y
  set x [expr { min(max($x, [$core_box xMin]), [$core_box xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core_box yMin]), [$core_box yMax] - [$port_buffer_master getHeight]) }]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The output of a buffer or inverter with one input and one output, or nothing.
proc stitch_pass_output { inst } {
  if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
    return ""
  }
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    } elseif { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  if { $inputs != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] == "NULL" } {
    return ""
  }
  return [lindex $outputs 0]
}

# Cells left driving nothing, such as a scan output's tie cell and the buffer that placement put after
# it, go, and so does each net that no longer joins anything.
proc remove_dangling { net } {
  while { $net != "" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set next ""
    if { $driver != "" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL" } {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ORDER
# A half strip is walked in 21.6 um steps (north in the west half, south in the east half). Within a step
# the flops of one clock, the root's or a clock gate's, follow each other, so that most shift paths join
# two flops on the same branch of the tree, whose skew hold repair would otherwise have to pay for.
proc clock_of { unit } {
  set net [[[lindex [lindex $unit 2] 0] findITerm CLK] getNet]
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}

proc order_half { units south } {
  set step [ord::microns_to_dbu 21.6]
  set keyed {}
  foreach unit $units {
    set y [lindex $unit 1]
    set band [expr { $y / $step }]
    lappend keyed [list [expr { $south ? -$band : $band }] [clock_of $unit] [expr { $south ? -$y : $y }] $unit]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "scan_in\tposition\tinstance"
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set strip [lindex $strips $chain]
  set middle [lindex [lsort -integer [lmap unit $strip { lindex $unit 0 }]] [expr { [llength $strip] / 2 }]]
  set west {}
  set east {}
  foreach unit $strip {
    if { [lindex $unit 0] < $middle } {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order [concat [order_half $west 0] [order_half $east 1]]

  lassign [lindex $chains $chain] x scan_in scan_out
  regexp {\[([0-9]+)\]} [$scan_in getName] match port
  set in_net [net_of $scan_in]
  if { $in_net == "" } {
    set in_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $in_net
  }
  # A buffer that placement put on the unread port goes first.
  foreach iterm [$in_net getITerms] {
    set output [stitch_pass_output [$iterm getInst]]
    if { [$iterm isInputSignal] && $output != "" } {
      remove_dangling [$output getNet]
    }
  }
  if { [llength [$in_net getITerms]] > 0 } {
    utl::error FLW 847 "[$scan_in getName] drives [llength [$in_net getITerms]] pins before the stitch"
  }
  set buffer [port_buffer $scan_in "scan_in_buffer_$port"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$buffer findITerm Y] connect $previous
  set position 0
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [net_of $output]
      if { $previous == "" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      puts $report "[$scan_in getName]\t$position\t[$inst getName]"
      incr position
    }
  }
  lappend lengths $position

  # The scan output leaves its tie cell, which goes with anything that then drives nothing.
  set tie_net [net_of $scan_out]
  $scan_out disconnect
  if { $tie_net != "" } {
    remove_dangling $tie_net
  }
  set buffer [port_buffer $scan_out "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  # A tie net that other pins still use gives up the port's name.
  set out_net [$block findNet [$scan_out getName]]
  if { $out_net != "NULL" } {
    $out_net rename "scan_out_tie_$port"
  }
  set out_net [odb::dbNet_create $block [$scan_out getName]]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
}
close $report
global_connect
utl::info FLW 844 "Stitched $total flops into $chain_count chains of [join $lengths { }] flops, with a buffer at each of\
  their [expr { 2 * $chain_count }] ports."

source flow/scripts/scan_enable_tree.tcl
