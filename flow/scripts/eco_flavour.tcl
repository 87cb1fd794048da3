# The routed database with setup repaired by threshold flavour alone (make eco PORGY_ECO=flavour). A
# flavour twin has the same footprint and pins, so every cell keeps its place and every net its wires, and
# nothing is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(PORGY_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/supply_connect.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/eco_report.tcl

set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SETUP
# The resizer swaps cells through the global router's incremental mode, which a routed database does not
# start by itself (a swap crashed in GRouteDbCbk without it).
source $::env(PRE_GLOBAL_ROUTE_TCL)

# While the repair runs, the nets of a cell that changes flavour are estimated as in placement. The hold
# round below starts again from extracted parasitics. A second setup round in flow-16 left the worst slack
# where the first had.
read_extracted_parasitics $::env(RESULTS_DIR)/5_route_pre_eco.odb
report_violations "Before the ECO"
set kept_wires [set_aside_wires $block]
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -setup -setup_margin $::env(PORGY_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -verbose
global_route -end_incremental
utl::info FLW 927 "[put_back_wires $block $kept_wires] of [expr { [llength $kept_wires] / 2 }] wires put back."

# The repair does not swap the capturing register. A register whose setup is still short takes the next
# faster flavour, which shortens its setup time, where its output keeps 10 ps of hold.
set faster { R L L SL }
# Every register is chosen before any is swapped: a swap rebuilds the cell's timing arcs, and in flow-22
# the next path end's endpoint, read after the first swaps, stopped OpenSTA (vector index assertion in
# getProperty) with 528 failing endpoints.
set fast_registers [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if { $cell == "" } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if { [dict exists $fast_registers $inst]
    || ![regexp {^(SDFH.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavour]
    || [get_property [get_pins [get_full_name $cell]/QN] slack_min] < 10 } {
    continue
  }
  dict set fast_registers $inst "$base[dict get $faster $flavour]"
}
dict for {inst master} $fast_registers {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 926 "[dict size $fast_registers] registers short of setup changed to a faster flavour."
set odb $::env(OBJECTS_DIR)/5_4_eco_flavour.odb
write_db $odb

# SLEW
# A pin over its slew limit at the slow corner (flow-16: 219 pins, the median at 337 ps against 320, none
# at TT or FF) gets the next faster flavour of its net's driver, where the driver's output keeps 10 ps of
# hold. The limits are read from the timer's own violator report.
read_extracted_parasitics $odb
report_violations "Before the slew round"
with_output_to_variable report { report_check_types -max_slew -violators }
set slew_pins {}
foreach line [split $report "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
    lappend slew_pins $name
  }
}
set slew_pins [lsort -unique $slew_pins]
set fast_drivers [dict create]
set unmatched 0
foreach name $slew_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    incr unmatched
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || [string match ICG* $master] || [dict exists $fast_drivers $inst]
    || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
    continue
  }
  set slack [get_property $driver slack_min]
  if { [string is double -strict $slack] && $slack < 10 } {
    continue
  }
  dict set fast_drivers $inst "$base[dict get $faster $flavour]"
}
if { $unmatched > 0 } {
  utl::error FLW 929 "$unmatched of [llength $slew_pins] pins of the slew report were not found."
}
dict for {inst master} $fast_drivers {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 930 "[dict size $fast_drivers] drivers of [llength $slew_pins] pins over the slew limit changed to a\
  faster flavour."
write_db $odb

# HOLD
# A path short of the hold margin (flow-16 met it in the flow's constraints where sign-off's func missed
# by 3.8 ps) gets a slower flavour of two of its cells, the launching register included, those whose
# outputs have the most setup slack, where that is the setup margin and 20 ps more. The path is followed
# back from the endpoint through the input with the least hold slack: path objects crashed OpenSTA once
# cells had been swapped.
read_extracted_parasitics $odb
report_violations "Before the hold round"
set slower { SL L L R }

proc hold_path_cells { endpoint } {
  set cells {}
  set pin $endpoint
  for { set depth 0 } { $depth < 30 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match ICG* $master] || [regexp {^(DFF|DHL|DLL)} $master] } {
      break
    }
    lappend cells [list $inst $driver]
    if { [string match SDF* $master] } {
      break
    }
    set pin ""
    set least ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if { [string is double -strict $slack] && ($least == "" || $slack < $least) } {
        set pin $input
        set least $slack
      }
    }
    if { $pin == "" } {
      break
    }
  }
  return $cells
}

set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(PORGY_ECO_HOLD_MARGIN) -group_path_count 10000 \
  -endpoint_path_count 1] {
  lappend hold_ends [get_property $path_end endpoint]
}
set hold_cells {}
foreach endpoint $hold_ends {
  set candidates {}
  foreach cell [hold_path_cells $endpoint] {
    lassign $cell inst driver
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour] } {
      continue
    }
    set slack [get_property $driver slack_max]
    # A launching register's own setup time grows too.
    if { [string match SDF* $master] } {
      foreach input {D SI} {
        set input_slack [get_property [get_pins [get_full_name [get_cells -of_objects $driver]]/$input] slack_max]
        if { [string is double -strict $input_slack] && $input_slack < $slack } {
          set slack $input_slack
        }
      }
    }
    if { [string is double -strict $slack] && $slack > $::env(PORGY_ECO_SETUP_MARGIN) + 20 } {
      lappend candidates [list $inst "$base[dict get $slower $flavour]" $slack]
    }
  }
  foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 1] {
    lappend hold_cells {*}[lrange $candidate 0 1]
  }
}
set slowed {}
foreach {inst master} $hold_cells {
  if { [dict exists $slowed $inst] } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set slowed $inst 1
}
utl::info FLW 925 "[dict size $slowed] cells on hold paths changed to a slower flavour."

# CAPTURING REGISTERS
# A path from a port has no cell to slow but the port's buffer, which is already R: in flow-24, scan_in[11]
# to the first register of its chain missed hold by 2.6 ps at FF in sign-off's func constraints. The
# kit's SDFHx1 needs the least hold time on SI as R (at FF 2.9 ps less than L, 7.7 less than SL), so a
# register that still misses hold takes R, where its D and SI and the paths it launches keep the setup
# margin and 20 ps more (R also launches later). Its hold paths read after the swaps above.
set capture_registers [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if { $cell == "" } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if { [dict exists $capture_registers $inst] || [$inst isDoNotTouch]
    || ![regexp {^(SDFH.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> base flavour] } {
    continue
  }
  set least ""
  foreach pin {D SI QN} {
    set slack [get_property [get_pins [get_full_name $cell]/$pin] slack_max]
    if { [string is double -strict $slack] && ($least == "" || $slack < $least) } {
      set least $slack
    }
  }
  if { $least != "" && $least > $::env(PORGY_ECO_SETUP_MARGIN) + 20 } {
    dict set capture_registers $inst "${base}R"
  }
}
dict for {inst master} $capture_registers {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 931 "[dict size $capture_registers] registers that still missed hold changed to R."

# SAME FOOTPRINT
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] } {
    utl::error FLW 920 "The flavour repair added $name."
  }
  lassign [dict get $routed $name] master location orient
  set new_master [[$inst getMaster] getName]
  if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    utl::error FLW 921 "The flavour repair moved $name."
  }
  if { $new_master != $master } {
    if { ![flavour_twin $master $new_master] } {
      utl::error FLW 922 "The flavour repair resized $name from $master to $new_master."
    }
    incr swaps
  }
}
if { [dict size $routed] != [llength [$block getInsts]] } {
  utl::error FLW 923 "The flavour repair removed cells."
}
utl::info FLW 924 "$swaps cells changed flavour, none moved or resized."
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    utl::error FLW 928 "Net [$net getName] lost its wires in the flavour repair."
  }
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

read_extracted_parasitics $::env(RESULTS_DIR)/5_route.odb
report_violations "After the ECO"
file delete $odb
