# EXTRACTION
# The extractor reorders every wire of the block that it reads, and the detailed router then finds nets
# that it does not route again cut off from their pins (DRT-0206). Each database is therefore extracted
# in a session of its own, and the result is read for each corner. A single read_spef leaves the fast
# corner's hold about 6 ps off the sign-off's.
proc read_extracted_parasitics { odb } {
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit /dev/stdin << "
    read_db $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  " >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# VIOLATIONS
# Slack, slew and load as the repair sees them, and the flops' clock pins whose slew at the slow corner
# is over the limit that sign-off sets at the typical one. The SRAMs' clock pins are held to the
# electrical limit only.
proc slow_clock_pins { limit } {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    if { [get_property $pin slew_max] > $limit } {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_violations { when } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 901 [format "%s, %s: setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps TNS %.1f ns." \
      $when $corner \
      [sta::worst_slack -corner $corner -max] [expr { [sta::total_negative_slack -corner $corner -max] / 1000 }] \
      [sta::worst_slack -corner $corner -min] [expr { [sta::total_negative_slack -corner $corner -min] / 1000 }]]
  }
  set counts [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    clock_slew [llength [slow_clock_pins $::env(PORGY_ECO_CLOCK_SLEW)]]]
  utl::info FLW 902 "$when: [dict get $counts setup] setup and [dict get $counts hold] hold endpoints,\
    [dict get $counts slew] slew and [dict get $counts capacitance] capacitance violations,\
    [dict get $counts clock_slew] register clock pins over $::env(PORGY_ECO_CLOCK_SLEW) ps."
  return $counts
}

# SAME FOOTPRINT
# A cell that only changed threshold flavour has the same pins, so it keeps its place and its wires.
proc flavour_twin { old new } {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  if { $old_base != $new_base } {
    return 0
  }
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  foreach old_mterm [$old_master getMTerms] {
    set new_mterm [$new_master findMTerm [$old_mterm getName]]
    if { $new_mterm == "NULL" } {
      return 0
    }
    set old_boxes {}
    set new_boxes {}
    foreach mpin [$old_mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend old_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mpin [$new_mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend new_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $old_boxes] != [lsort $new_boxes] } {
      return 0
    }
  }
  return 1
}

# KEPT WIRES
# The resizer's incremental global route drops the wire of every net that a move touches, trial moves
# that it undid and flavour swaps included (flow-14: 800 of 1,129 nets to route; flow-16: 122 nets of
# 46 swapped cells). Every wire is therefore set aside before a repair and put back after it, except on
# the nets that are to be routed again.
proc set_aside_wires { block } {
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      $wire detach
      lappend kept [$net getName] $wire
    }
  }
  return $kept
}

proc put_back_wires { block kept { dropped {} } } {
  set restored 0
  foreach {name wire} $kept {
    set net [$block findNet $name]
    if { $net == "NULL" || [dict exists $dropped $name] || [$net getWire] != "NULL" } {
      odb::dbWire_destroy $wire
      continue
    }
    $wire attach $net
    incr restored
  }
  return $restored
}
