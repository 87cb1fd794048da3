source flow/scripts/clock_report.tcl

# UNIT CLOCK GATES
# Arrivals are read only once timing is up to date.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
source flow/scripts/gate_balance.tcl

# PORT BUDGETS
# The tree now sets the registers' mean clock arrival, which the port budgets count from. The SRAM
# branches below are chosen by arrival, so the constraints and derates come first.
set ::clock_tree_built 1
source $::env(PORGY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

source flow/scripts/sram_clock.tcl

# SCAN ORDER
source flow/scripts/scan_reorder.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Clock arrivals before repair"
report_clock_arrivals

# CLOCK NETWORK
# Setup repair speeds up launch clocks: in flow-11 it upsized cloned gates, and in flow-12 it swapped tree
# buffers above the gates to SLVT, so the one-gate group's spread grew from 60 to 109 ps. Every buffer,
# inverter and gate of the tree keeps the cell that the tree was balanced with, here and in later repairs.
set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm clk] getNet]]
set clock_cells [dict create]
for { set i 0 } { $i < [llength $clock_nets] } { incr i } {
  foreach iterm [[lindex $clock_nets $i] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [dict exists $clock_cells $inst] || [[$inst getMaster] isBlock]
      || [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
      continue
    }
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
utl::info FLW 912 "[dict size $clock_cells] cells on [llength $clock_nets] clock nets are kept as the tree left them."
# A dont_touch gate stops setup repair when it buffers the gate's enable net (ODB-0370), so the gates keep
# their cell through dont_use instead.
set_dont_use [get_lib_cells */ICG*]

# TIMING REPAIR
# Setup first, unless left out as in placement, then hold at both corners with margin.
if { $::env(PORGY_SETUP_REPAIR) } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
# The stock cap of 20% new buffers stopped hold repair with misses left.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
# Hold buffers lengthen nets that placement sized for: flow-8 kept an AOI21x1 driving 14.4 fF through a
# hold buffer at a 548 ps slew. Slew and load are repaired again.
repair_design -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Clock arrivals after repair"
report_clock_arrivals
sram_clock_table

# Hold and slew repair put buffers on the shift paths; the chains must still follow the reorder's list.
scan_order_check [ord::get_db_block] $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.tsv

# The tree's cells and every buffer since the floorplan have no supply nets yet.
source flow/scripts/supply_connect.tcl
