source flow/scripts/scan_trace.tcl

# The net that drives this one through pass cells, or the net itself.
proc scan_source_net { net } {
  for { set depth 0 } { $depth < 6 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [scan_pass_output $driver] == "NULL" } {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getSigType] == "SIGNAL" } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# The net and the nets behind it through buffers, which all carry its value.
proc scan_equal_nets { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set output [scan_pass_output $inst]
        if { $output != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Box of the net's pins: left bottom right top.
proc scan_net_box { net } {
  set box {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] valid x y
    if { $box == "" } {
      set box [list $x $y $x $y]
    }
    lassign $box left bottom right top
    set box [list [expr { min($left, $x) }] [expr { min($bottom, $y) }] [expr { max($right, $x) }] \
      [expr { max($top, $y) }]]
  }
  return $box
}

# The point of the box nearest to the location, and the distance to it.
proc scan_box_reach { box location } {
  lassign $box left bottom right top
  lassign $location x y
  set near_x [expr { min(max($x, $left), $right) }]
  set near_y [expr { min(max($y, $bottom), $top) }]
  return [list $near_x $near_y [expr { abs($x - $near_x) + abs($y - $near_y) }]]
}

# Clock path of a net: the tree cells from the root down to its driver.
proc scan_clock_path { net } {
  if { [dict exists $::scan_clock_paths $net] } {
    return [dict get $::scan_clock_paths $net]
  }
  set path {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if { [[$input getMTerm] getName] in {A CLK} && [$input getNet] != "NULL" } {
          set path [scan_clock_path [$input getNet]]
        }
      }
      lappend path $driver
    }
  }
  dict set ::scan_clock_paths $net $path
  return $path
}

# Neighbours in the list whose clock paths part more than scan_near_levels cells above the flops.
proc scan_deep_changes { flops } {
  set count 0
  set previous {}
  foreach flop $flops {
    set path [scan_clock_path [[$flop findITerm CLK] getNet]]
    set shared 0
    foreach a $previous b $path {
      if { $a != $b } {
        break
      }
      incr shared
    }
    if { $previous != "" && max([llength $previous], [llength $path]) - $shared > $::scan_near_levels } {
      incr count
    }
    set previous $path
  }
  return $count
}

proc scan_clock_arrival { flop side } {
  return [get_property [get_pins "[$flop getName]/CLK"] arrival_${side}_rise]
}

proc scan_distance { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

# A run of members is walked backwards when its last member lies nearer to where the chain comes from.
proc scan_orient { members entry } {
  set first [lindex $members 0 3]
  set last [lindex $members end 3]
  if { [scan_distance $entry $last] < [scan_distance $entry $first] } {
    return [lreverse $members]
  }
  return $members
}

# Members are {place unit path location}, in the chain's order. Each subtree of the clock tree stays
# together. Within a few levels of the leaves only the leaf groups are kept together. The parts are
# taken nearest first from where the chain stands, each walked from its nearer end.
proc scan_tree_order { members level entry } {
  set near 1
  foreach member $members {
    if { [llength [lindex $member 2]] - $level > $::scan_near_levels } {
      set near 0
      break
    }
  }
  set parts [dict create]
  foreach member $members {
    set path [lindex $member 2]
    if { $near } {
      dict lappend parts [lindex $path end] $member
    } else {
      dict lappend parts [lindex $path $level] $member
    }
  }
  set pending {}
  dict for {node part} $parts {
    if { !$near && $node != "" } {
      set part [scan_tree_order $part [expr { $level + 1 }] $entry]
    }
    lappend pending $part
  }

  set order {}
  while { [llength $pending] > 0 } {
    set best ""
    for { set i 0 } { $i < [llength $pending] } { incr i } {
      set part [lindex $pending $i]
      set length [expr { min([scan_distance $entry [lindex $part 0 3]], [scan_distance $entry [lindex $part end 3]]) }]
      if { $best == "" || $length < [lindex $best 1] } {
        set best [list $i $length]
      }
    }
    set part [scan_orient [lindex $pending [lindex $best 0]] $entry]
    set pending [lreplace $pending [lindex $best 0] [lindex $best 0]]
    lappend order {*}$part
    set entry [lindex $part end 3]
  }
  return $order
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# RESET SYNCHRONIZER
# The first stage may feed only the second, so the pair moves as one unit, first stage ahead.
set reset_net [[$block findBTerm rst_n] getNet]
set sync_first NULL
foreach inst [$block getInsts] {
  if { [string first "u_reset_sync." [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]] } {
    if { [scan_source_net [[$inst findITerm D] getNet]] == $reset_net } {
      set sync_first $inst
    }
  }
}
if { $sync_first == "NULL" } {
  utl::error FLW 891 "no scan flop of u_reset_sync samples rst_n"
}

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port, so buffers that repair put on the shift path are followed.
set chains [scan_trace_chains $block $chain_count]
set total 0
foreach entry $chains {
  incr total [llength [lindex $entry 2]]
}

# ORDER
# Neighbours on one leaf net pass hold with room, and so do nearly all whose clock paths part within the
# last four cells. Where the paths part further up, the derates on the part they do not share take the
# shift path's hold margin at FF, so each larger subtree of the clock tree stays together in the chain.
# The synchronizer pair moves as one unit.
#
# scan_in and scan_out are timed from the registers' mean clock arrival, so a late first flop misses hold
# from scan_in, by up to 58 ps after repair in flow-9, and an early last flop misses it at scan_out. The
# first and last flops are port registers too, which sign-off holds within 5% of the period of that mean
# in every mode: flow-16 took the unit of latest clock near each chain's end, and one of them, behind two
# clock gates, ended 54.1 ps after the mean against a 42.1 ps window. Each chain now starts with the unit
# whose clock lies nearest 10 ps before the mean, within 20 um of its stitched start, and ends with the
# one nearest 10 ps after it, within 20 um of its stitched end. The port buffers take hold repair.
set clock_sum 0.0
set clock_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock_sum [expr { $clock_sum + [scan_clock_arrival $inst max] }]
    incr clock_count
  }
}
set clock_mean [expr { $clock_sum / $clock_count }]
set head_target [expr { $clock_mean - 10.0 }]
set tail_target [expr { $clock_mean + 10.0 }]
set ::scan_clock_paths [dict create]
set ::scan_near_levels 4
set port_reach [ord::microns_to_dbu 20]
set orders {}
set changes_before 0
set changes_after 0
set deep_before 0
set deep_after 0
foreach entry $chains {
  lassign $entry scan_in scan_out flops
  set units {}
  for { set i 0 } { $i < [llength $flops] } { incr i } {
    set flop [lindex $flops $i]
    if { $flop == $sync_first } {
      set second [lindex $flops [expr { $i + 1 }]]
      if { $second == "" || [scan_source_net [[$second findITerm D] getNet]] != [[$flop findITerm QN] getNet] } {
        utl::error FLW 895 "[$flop getName] is not followed by the second synchronizer stage"
      }
      lappend units [list $flop $second]
      incr i
    } else {
      lappend units [list $flop]
    }
  }

  set stitched_start [[lindex $units 0 0] getLocation]
  set head ""
  for { set i 0 } { $i < [llength $units] } { incr i } {
    set flop [lindex $units $i 0]
    if { [scan_distance [$flop getLocation] $stitched_start] <= $port_reach } {
      set distance [expr { abs([scan_clock_arrival $flop max] - $head_target) }]
      if { $head == "" || $distance < [lindex $head 1] } {
        set head [list $i $distance]
      }
    }
  }
  set head [lindex $head 0]
  set stitched_end [[lindex $units end end] getLocation]
  set tail ""
  for { set i 0 } { $i < [llength $units] } { incr i } {
    set flop [lindex $units $i end]
    if { $i != $head && [scan_distance [$flop getLocation] $stitched_end] <= $port_reach } {
      set distance [expr { abs([scan_clock_arrival $flop max] - $tail_target) }]
      if { $tail == "" || $distance < [lindex $tail 1] } {
        set tail [list $i $distance]
      }
    }
  }
  set tail [lindex $tail 0]

  set order [lindex $units $head]
  set members {}
  for { set i 0 } { $i < [llength $units] } { incr i } {
    if { $i != $head && $i != $tail } {
      set unit [lindex $units $i]
      set flop [lindex $unit 0]
      lappend members [list $i $unit [scan_clock_path [[$flop findITerm CLK] getNet]] [$flop getLocation]]
    }
  }
  foreach member [scan_tree_order $members 0 [[lindex $order end] getLocation]] {
    lappend order {*}[lindex $member 1]
  }
  if { $tail != "" } {
    lappend order {*}[lindex $units $tail]
  }
  lappend orders [list $scan_in $scan_out $flops $order]

  foreach sequence [list $flops $order] counter {changes_before changes_after} {
    set previous ""
    foreach flop $sequence {
      set leaf [[$flop findITerm CLK] getNet]
      if { $previous != "" && $leaf != $previous } {
        incr $counter
      }
      set previous $leaf
    }
  }
  incr deep_before [scan_deep_changes $flops]
  incr deep_after [scan_deep_changes $order]
}

# LINKS
# A link runs from a source net to the pin that takes it on: the scan_in net to the first scan input, each
# QN net to the next scan input, and the last QN net to the pin that leads on to scan_out. That pin is
# found by tracing back from scan_out through the pass cells that drive nothing else (the port's buffer
# among them) to the old last flop's own QN net, so the port and its buffer stay where they are and only
# the input of the first of those cells moves to the new last flop. Tracing to any net that carries the
# last QN (through the functional buffers behind it) stopped at the port buffer's own output in flow-17,
# moved the port and left scan_out[1] unbuffered. Links are {source sink location predecessor}.
proc scan_net_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getSigType] == "SIGNAL" } {
      incr count
    }
  }
  return $count
}
set links {}
set port_links {}
foreach entry $orders {
  lassign $entry scan_in scan_out flops order
  set sink $scan_out
  set net [$scan_out getNet]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  while { $net != $last_net && [scan_net_sinks $net] == 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [scan_pass_output $driver] == "NULL" } {
      break
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getSigType] == "SIGNAL" } {
        set sink $iterm
      }
    }
    set net [$sink getNet]
  }
  if { [lsearch -exact [scan_equal_nets $last_net] $net] < 0 } {
    utl::error FLW 899 "no buffer path from [[lindex $flops end] getName] to [$scan_out getName]"
  }
  if { $sink == $scan_out } {
    lassign [$scan_out getFirstPinLocation] valid x y
  } else {
    lassign [$sink getAvgXY] valid x y
  }
  set end_location [list $x $y]

  set source [$scan_in getNet]
  set predecessor NULL
  foreach flop $order {
    lappend links [list $source [$flop findITerm SI] [$flop getLocation] $predecessor]
    set source [[$flop findITerm QN] getNet]
    set predecessor $flop
  }
  lappend port_links [list $source $sink $end_location $predecessor]
}
# The port links are restitched first. The cells between a port link's sink and scan_out hang on the old
# last flop's QN net until then, so an earlier link from that flop could join the net behind one of them,
# which the port link then carried off to the new last flop: in flow-23, u_apply.hproduct_carry[116]
# followed the new last flop of chain 9 besides scan_out[9], and the chain forked there.
set links [concat $port_links $links]

# TIGHT PREDECESSORS
# Slack is read before the netlist changes, for the predecessors that get a new link from further away.
set tight_reach [ord::microns_to_dbu 10]
set tight_slack 50.0
set tight [dict create]
foreach link $links {
  lassign $link source sink location predecessor
  if { $predecessor != "NULL" && [lsearch -exact [scan_equal_nets $source] [$sink getNet]] < 0
    && [scan_distance [$predecessor getLocation] $location] > $tight_reach
    && [get_property [get_pins "[$predecessor getName]/QN"] slack_max] < $tight_slack } {
    dict set tight $predecessor 1
  }
}

# RESTITCH
# A link whose sink already hangs on its source stays. Another sink joins the source net, or the net
# behind one of its buffers, whichever lies nearest, and a net with a port only where there is no other.
# A link that would add more than 30 um of wire (about 5 fF, twice an SDFHx1's usual load), or more than
# 10 um to a predecessor with under 50 ps of setup slack, gets a buffer at the edge of that net's pins
# instead, so the functional paths from the predecessor see only the buffer's input.
set link_reach [ord::microns_to_dbu 30]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set moved 0
set buffered 0
set tight_buffered 0
set left_nets {}
foreach link $links {
  lassign $link source sink location predecessor
  set candidates [scan_equal_nets $source]
  if { [lsearch -exact $candidates [$sink getNet]] >= 0 } {
    continue
  }
  lappend left_nets [$sink getNet]
  $sink disconnect
  set inner {}
  foreach net $candidates {
    if { [llength [$net getBTerms]] == 0 } {
      lappend inner $net
    }
  }
  if { [llength $inner] > 0 } {
    set candidates $inner
  }
  set best ""
  foreach net $candidates {
    set reach [scan_box_reach [scan_net_box $net] $location]
    if { $best == "" || [lindex $reach 2] < [lindex $best 3] } {
      set best [list $net {*}$reach]
    }
  }
  lassign $best net near_x near_y distance
  set limit [expr { [dict exists $tight $predecessor] ? $tight_reach : $link_reach }]
  if { $distance > $limit } {
    set buffer [odb::dbInst_create $block $link_master scan_link_buffer_$buffered]
    $buffer setLocation $near_x $near_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_link_$buffered]
    [$buffer findITerm Y] connect $net
    incr buffered
    if { $distance <= $link_reach } {
      incr tight_buffered
    }
  }
  $sink connect $net
  incr moved
}

# Buffers that drove only a moved scan input, such as hold buffers of an earlier repair, go with their nets.
set removed 0
foreach net $left_nets {
  while { [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" || [scan_pass_output $driver] == "NULL" } {
      break
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getSigType] == "SIGNAL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

# CHAIN ENDS
set offsets {}
foreach entry $orders {
  set order [lindex $entry 3]
  lappend offsets [format "%+.0f/%+.0f" [expr { [scan_clock_arrival [lindex $order 0] max] - $clock_mean }] \
    [expr { [scan_clock_arrival [lindex $order end] max] - $clock_mean }]]
}
utl::info FLW 890 [format "Chain ends against the mean clock arrival of %.1f ps (first/last flop, ps): %s" \
  $clock_mean [join $offsets { }]]

# CHAIN LIST
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "scan_in\tposition\tinstance"
set lengths {}
foreach entry $orders {
  lassign $entry scan_in scan_out flops order
  set position 0
  foreach flop $order {
    puts $report "[$scan_in getName]\t$position\t[$flop getName]"
    incr position
  }
  lappend lengths $position
}
close $report
utl::info FLW 896 "Reordered $total flops in $chain_count chains of [join $lengths { }] flops by clock leaf."
utl::info FLW 897 "Leaf changes between neighbours $changes_before before, $changes_after after,\
  parting more than $::scan_near_levels cells up $deep_before before, $deep_after after."
utl::info FLW 898 "Moved $moved scan inputs and port links to their new predecessors, buffered $buffered links\
  ($tight_buffered of them shorter than 30 um, from predecessors with under $tight_slack ps of setup slack) and\
  removed $removed buffers."

# The link buffers are legalized with the repair's buffers.
estimate_parasitics -placement

# Each chain whose port moved leaves its old end net with the port's name.
source flow/scripts/port_nets.tcl

# Every link is traced again from the ports and must follow the chain list.
scan_order_check $block $chain_count $::env(RESULTS_DIR)/scan_chains.tsv
