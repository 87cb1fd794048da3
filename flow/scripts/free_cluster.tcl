# The tree builder takes a clock gate's clock pin for a sink with insertion delay. While flops also hang on
# clk, it builds the gates' tree and the flops' tree apart, joined only at the port, so a path between a
# gated and a free-running flop gets no pessimism removal on the whole tree. The free-running flops are
# grouped here by location like the gates' registers, each cluster behind one buffer at its centre. The
# clk net then carries only gates and cluster buffers and gets a single tree, balanced at their inputs.
#
# The tree stops at the gates and cluster buffers, so each buffer drives its cluster's net itself and
# is sized by its registers as the gates are.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
proc cluster_buffer { count } {
  set db [ord::get_db]
  if { $count > 12 } {
    return [$db findMaster BUFx4_ASAP7_75t_L]
  }
  if { $count > 6 } {
    return [$db findMaster BUFx3_ASAP7_75t_L]
  }
  return [$db findMaster BUFx2_ASAP7_75t_L]
}

set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
    lappend sinks [concat [list $iterm] [center [$iterm getInst]]]
  }
}
if { [llength $sinks] == 0 } {
  utl::error FLW 883 "No free-running flop found on [$clock_net getName]."
}

set clusters [split_sinks $sinks]
set index 0
foreach cluster $clusters {
  set buffer [odb::dbInst_create $block [cluster_buffer [llength $cluster]] free_clock_buffer_$index]
  $buffer setLocation {*}[cluster_center $cluster]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  hang_cluster $cluster [$buffer findITerm Y] free_clock_$index
  incr index
}
utl::info FLW 882 "Put [llength $sinks] free-running flops behind $index cluster buffers; $::macro_splits clusters\
  of gates and free-running flops were split at a macro."

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
