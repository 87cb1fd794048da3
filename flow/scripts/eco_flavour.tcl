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
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -setup -setup_margin $::env(PORGY_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -verbose
end_incremental_route $block
set odb $::env(OBJECTS_DIR)/5_4_eco_flavour.odb
write_db $odb

# HOLD
# A hold miss is mended by a slower flavour of the two cells on its path whose outputs have the most setup
# slack, where that is the setup margin and 20 ps more. The path is followed back from the endpoint through
# the input with the least hold slack: path objects crashed OpenSTA once cells had been swapped.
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
    if { [[$inst getMaster] isBlock] || [string match ICG* $master] || [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
      break
    }
    lappend cells [list $inst $driver]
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
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

read_extracted_parasitics $::env(RESULTS_DIR)/5_route.odb
report_violations "After the ECO"
file delete $odb
