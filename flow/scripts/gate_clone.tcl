# Clock gates come out of synthesis with one gate per enable, 4 to 2,609 registers each, spread over their
# unit. The tree builder then hangs each gate's registers on a tree of its own below the gate, at depths
# that follow the register count, and the gated branches leave the free-running ones up to 160 ps apart.
# Each gate is cloned here by location, so that every clone drives one local cluster about the size of
# the tree builder's leaf clusters, and all gates become leaves of the main tree at one depth. Gates under
# a unit gate are cloned first, so that their clones join the clusters of the unit gate.

set block [ord::get_db_block]
set ::cluster_registers $::env(PORGY_GATE_CLUSTER)
set ::cluster_span [ord::microns_to_dbu $::env(PORGY_GATE_SPAN)]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Macro outlines, left bottom right top. With PORGY_MACRO_SPLIT = 1, no cluster spans one: the router
# takes a leaf net round a macro on the lower layers (the tree's M5 floor holds above the leaves only),
# and in flow-19 a free-running cluster with flops on both sides of the row-0 register file reached
# 79.8 ps of clock slew at TT on the five flops beyond it. Tried after the tree step only (flow-19 record).
set ::cluster_macros {}
set ::macro_splits 0
foreach inst [$block getInsts] {
  if { $::env(PORGY_MACRO_SPLIT) == 1 && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::cluster_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A macro that lies inside the box of the sinks and has sinks on both of its sides along one axis, as
# {axis cut}, or an empty list.
proc macro_cut { sinks left bottom right top } {
  foreach macro $::cluster_macros {
    lassign $macro macro_left macro_bottom macro_right macro_top
    if { $macro_left >= $right || $macro_right <= $left || $macro_bottom >= $top || $macro_top <= $bottom } {
      continue
    }
    foreach axis {1 2} low [list $macro_left $macro_bottom] high [list $macro_right $macro_top] {
      set before 0
      set after 0
      foreach sink $sinks {
        if { [lindex $sink $axis] <= $low } {
          incr before
        } elseif { [lindex $sink $axis] >= $high } {
          incr after
        }
      }
      if { $before > 0 && $after > 0 } {
        return [list $axis [expr { ($low + $high) / 2 }]]
      }
    }
  }
  return {}
}

# Split a list of {iterm x y} at the median of its longer side until each part is small and compact, and a
# part that is small and compact but spans a macro at that macro. An outlying register gets a gate of its
# own: flow-13 left up to four on one gate, and leaf nets of two registers 80 um apart reached 185 ps of
# clock slew at SS. A gate among the sinks counts as two registers: its clock pin loads about four times a
# register's, and in flow-24 eight clones that drove 15 to 17 gates each reached 75 to 86 ps of output slew
# at TT against 60. Counted so, a trial of the tree step on flow-24's placement had none over 68.5 ps at SS
# (placement parasitics) and the flops' arrivals spread over 104.6 ps against 136.1.
proc split_sinks { sinks } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set right [tcl::mathfunc::max {*}$xs]
  set top [tcl::mathfunc::max {*}$ys]
  set width [expr { $right - $left }]
  set height [expr { $top - $bottom }]
  set weight 0
  foreach sink $sinks {
    incr weight [expr { [is_gate [[lindex $sink 0] getInst]] ? 2 : 1 }]
  }
  if { $weight <= $::cluster_registers && $width <= $::cluster_span && $height <= $::cluster_span } {
    set cut [macro_cut $sinks $left $bottom $right $top]
    if { $cut == "" } {
      return [list $sinks]
    }
    lassign $cut axis position
    set near {}
    set far {}
    foreach sink $sinks {
      if { [lindex $sink $axis] < $position } {
        lappend near $sink
      } else {
        lappend far $sink
      }
    }
    incr ::macro_splits
    return [concat [split_sinks $near] [split_sinks $far]]
  }
  if { [llength $sinks] == 1 } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_sinks [lrange $sorted $half end]]]
}

# Mean location of a cluster's sinks.
proc cluster_center { cluster } {
  set sum_x 0
  set sum_y 0
  foreach sink $cluster {
    set sum_x [expr { $sum_x + [lindex $sink 1] }]
    set sum_y [expr { $sum_y + [lindex $sink 2] }]
  }
  return [list [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]]
}

# A new clock net driven by the pin, with the cluster's sinks moved onto it.
proc hang_cluster { cluster driver name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach sink $cluster {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Gate size by the registers it drives. The tree stops at the gates, so each clone drives its cluster's
# net itself.
proc gate_master { count } {
  set db [ord::get_db]
  if { $count > 12 } {
    return [$db findMaster ICGx4_ASAP7_75t_L]
  }
  if { $count > 6 } {
    return [$db findMaster ICGx3_ASAP7_75t_L]
  }
  return [$db findMaster ICGx2_ASAP7_75t_L]
}

# GATES BY LEVEL
set clock_net [[$block findBTerm clk] getNet]
set top_gates {}
set inner_gates {}
foreach inst [$block getInsts] {
  if { ![is_gate $inst] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] == $clock_net } {
    lappend top_gates $inst
  } else {
    lappend inner_gates $inst
  }
}

# CLONES
set clones 0
set cloned_gates 0
foreach gate [concat $inner_gates $top_gates] {
  set gated_net [output_net $gate]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [concat [list $iterm] [center [$iterm getInst]]]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set clusters [split_sinks $sinks]
  set master [gate_master [llength [lindex $clusters 0]]]
  set name [$gate getName]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set source_net [[$gate findITerm CLK] getNet]

  set index 0
  foreach cluster $clusters {
    lassign [cluster_center $cluster] x y
    # A unit gate's clone drives the clock pins of bank gates spread over its cluster, and as an ICGx2
    # it took 22 to 49 ps there (flow-15), so the registers behind two gates came late.
    set master [gate_master [llength $cluster]]
    foreach sink $cluster {
      if { [is_gate [[lindex $sink 0] getInst]] } {
        set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
      }
    }
    if { $index == 0 } {
      set inst $gate
      $inst swapMaster $master
    } else {
      set inst [odb::dbInst_create $block $master ${name}_clone_$index]
      [$inst findITerm CLK] connect $source_net
      [$inst findITerm ENA] connect $enable_net
      [$inst findITerm SE] connect $test_net
      hang_cluster $cluster [$inst findITerm GCLK] [$gated_net getName]_clone_$index
      incr clones
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  if { $index > 1 } {
    incr cloned_gates
  }
}
utl::info FLW 881 "Cloned $cloned_gates of [llength [concat $inner_gates $top_gates]] clock gates into $clones more,\
  clusters of at most $::cluster_registers registers (a gate counts as two) within $::env(PORGY_GATE_SPAN) um."

# Each gate's ENA and SE nets now reach its clones across the gate's old area: buffer them, and
# legalize the moved gates.
estimate_parasitics -placement
repair_design
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
