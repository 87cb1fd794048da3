# The tree builder takes a clock gate's clock pin for a sink with insertion delay. While flops also hang on
# clk, it builds the gates' tree and the flops' tree apart, joined only at the port, so a path between a
# gated and a free-running flop gets no pessimism removal on the whole tree. The free-running flops are
# grouped here by location like the gates' registers, each cluster behind one buffer at its centre. The
# clk net then carries only gates and cluster buffers and gets a single tree, balanced at their inputs.
#
# BUFx3 matches ICGx2 and ICGx4 within 3 ps at SS and FF while it drives one tree buffer (2 to 6 fF), the
# load that the tree builder gives every gate and cluster buffer.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cluster_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]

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
  set buffer [odb::dbInst_create $block $cluster_buffer free_clock_buffer_$index]
  $buffer setLocation {*}[cluster_center $cluster]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  hang_cluster $cluster [$buffer findITerm Y] free_clock_$index
  incr index
}
utl::info FLW 882 "Put [llength $sinks] free-running flops behind $index cluster buffers."

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
