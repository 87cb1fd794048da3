# The ECO's detailed route runs in a session of its own, without the repair's timing data: the router
# alone takes up to 47 GB on Porgy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    incr unrouted
  }
}

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch. That net loses its wires too and the route starts again, up to four times.
proc eco_detailed_route { block } {
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -droute_end_iter $::env(PORGY_ECO_ROUTE_PASSES) -verbose 1 } message] } {
      return
    }
    if { ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name] } {
      error $message
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
      error $message
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      error $message
    }
    odb::dbWire_destroy [$net getWire]
    utl::warn FLW 907 "Route $attempt stopped at $inst_name/$pin_name: net [$net getName] is routed again."
  }
  utl::error FLW 908 "The ECO's detailed route stopped on pins without access points four times."
}

if { $unrouted > 0 } {
  utl::info FLW 919 "$unrouted nets to route."
  eco_detailed_route $block
}

# FILL
filler_placement $::env(FILL_CELLS)
source flow/scripts/supply_connect.tcl
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE ECO
set ::clock_tree_built 1
source $::env(PORGY_SDC)
set_propagated_clock [all_clocks]
source flow/scripts/eco_report.tcl
read_extracted_parasitics $::env(RESULTS_DIR)/5_route.odb
report_violations "After the ECO"
