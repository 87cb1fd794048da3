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

read_extracted_parasitics $::env(RESULTS_DIR)/5_route_pre_eco.odb
set before [report_violations "Before the ECO"]

# ROUTER MARKERS
# Nets that the detailed router's last pass left in a violation lose their wires and are routed again.
set marker_nets {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if { [regexp {^\s*srcs:} $line] } {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if { $name ni {VDD VSS} } {
        lappend marker_nets $name
      }
    }
  }
}
close $report
set marker_nets [lsort -unique $marker_nets]
utl::info FLW 915 "[llength $marker_nets] nets in the router's last violations: $marker_nets"

# NOTHING TO REPAIR
if { [tcl::mathop::+ {*}[dict values $before]] == 0 && [llength $marker_nets] == 0 } {
  utl::info FLW 903 "Nothing to repair: the routed database is kept as it is, with its supply pins tied."
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# CELLS AS ROUTED
# Each cell's master, place and nets by name, to find what the repair changes.
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

remove_fillers
set block [ord::get_db_block]
set ::routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::routed_cells [$inst getName] [cell_state $inst]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set kept_wires [set_aside_wires $block]
global_route -start_incremental
est::set_parasitics_src placement

# CLOCK PINS
# A register clock pin over the slew limit (flow-13: seven, on leaf nets of two registers up to 80 um
# apart, routed on M2 and M3) gets a clock buffer of its own beside it.
set ::clock_buffer $::env(CTS_BUF_LIST)
proc buffer_register_clock { pin } {
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  insert_buffer -buffer_cell $::clock_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name eco_clock -net_name eco_clock_net
}
set slow_pins [slow_clock_pins $::env(PORGY_ECO_CLOCK_SLEW)]
foreach pin $slow_pins {
  buffer_register_clock $pin
}
utl::info FLW 916 "[llength $slow_pins] register clock pins over $::env(PORGY_ECO_CLOCK_SLEW) ps got a $::clock_buffer."

# REPAIR
# Nets that the resizer leaves alone keep their extracted parasitics. repair_design estimates the nets that
# it changes as in placement. repair_timing switches a routed design to the detailed-routing source and
# takes those nets from incremental global routes, but the global router holds no route for a net that is
# already routed, so buffering stops on RSZ-0074 and buffer removal crashes. Both are left out.
repair_design -verbose
repair_timing -setup -setup_margin $::env(PORGY_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(PORGY_ECO_HOLD_MARGIN) -max_buffer_percent 40 -verbose

# HOLD LEFTOVERS
# repair_timing -hold stops with a few endpoints still short (RSZ-0064). Each one that still has setup
# slack for it gets a buffer of the slowest flavour ahead of its pin, once.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin slack_max] > $::env(PORGY_ECO_SETUP_MARGIN) } {
    lappend hold_ends $pin
  }
}
foreach pin $hold_ends {
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
}
utl::info FLW 904 "[llength $hold_ends] hold endpoints left by repair_timing got a $hold_buffer."

proc kept_in_place { inst } {
  set name [$inst getName]
  if { ![dict exists $::routed_cells $name] } {
    return 0
  }
  set routed [dict get $::routed_cells $name]
  set master [[$inst getMaster] getName]
  if { [lindex $routed 0] == $master } {
    return 1
  }
  if { [lrange $routed 1 2] == [list [$inst getLocation] [$inst getOrient]] && [flavour_twin [lindex $routed 0] $master] } {
    return 1
  }
  return 0
}

# LEGALIZATION
# Cells that the repair left in place are locked, so that only new and resized cells move. Where those find
# no room among the locked cells (DPL-0036), they go back to where the repair put them and legalization
# runs again with every cell free to move. The nets of the cells that it moves are routed again.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  if { [kept_in_place $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moving $inst [$inst getLocation]
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set placed [expr { ![catch { detailed_placement }] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$placed } {
  utl::warn FLW 906 "No room for the changed cells among locked ones: every cell is legalized."
  foreach {inst location} $moving {
    $inst setLocation {*}$location
  }
  detailed_placement
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, as does every net that a removed cell was
# on, both nets of a pin that changed net, and the nets of the router's last violations. A cell that
# only changed flavour keeps its wires. The detailed router then routes them from the new guides.
set changed_cells 0
set flavour_swaps 0
set nets $marker_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if { ![dict exists $::routed_cells $name] } {
    incr changed_cells
    lappend nets {*}[dict values [lindex $state 3]]
    continue
  }
  set routed [dict get $::routed_cells $name]
  dict unset ::routed_cells $name
  if { [lrange $routed 0 2] != [lrange $state 0 2] } {
    if { [lrange $routed 1 2] == [lrange $state 1 2] && [flavour_twin [lindex $routed 0] [lindex $state 0]] } {
      incr flavour_swaps
    } else {
      incr changed_cells
      lappend nets {*}[dict values [lindex $routed 3]] {*}[dict values [lindex $state 3]]
      continue
    }
  }
  dict for {pin net} [lindex $state 3] {
    if { ![dict exists [lindex $routed 3] $pin] || [dict get [lindex $routed 3] $pin] != $net } {
      lappend nets $net
    }
  }
  dict for {pin net} [lindex $routed 3] {
    if { ![dict exists [lindex $state 3] $pin] || [dict get [lindex $state 3] $pin] != $net } {
      lappend nets $net
    }
  }
}
dict for {name state} $::routed_cells {
  lappend nets {*}[dict values [lindex $state 3]]
}
set dropped [dict create]
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net != "NULL" } {
    dict set dropped [$net getName] 1
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
put_back_wires $block $kept_wires $dropped

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    incr unrouted
  }
}
utl::info FLW 905 "$changed_cells cells changed, $flavour_swaps changed flavour only and [dict size $::routed_cells] removed,\
  [llength [lsort -unique $nets]] nets on them, $unrouted nets to route."

report_violations "After the repair, estimated"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
