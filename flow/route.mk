# PARASITICS
# The platform's estimates, with the clock on M5 and resistance on M8 and M9, which it leaves at zero.
export LAYER_PARASITICS_FILE = flow/scripts/parasitics.tcl

# CLOCK TREE
# The SRAM clock pins leave the tree builder's macro tree and join the register tree after it. The SDC
# is read again once the tree stands, so port budgets follow the registers' mean arrival, and timing is
# repaired after that.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clock gates are cloned by location into clusters the size of the tree builder's leaf clusters (20 sinks
# within its 50 um diameter, here 20 um; a gate among them counts as two), so that every gate sits at leaf depth.
export PORGY_GATE_CLUSTER = 20
export PORGY_GATE_SPAN = 20
# 1 splits a clock cluster that spans a macro at that macro (gate_clone.tcl), so no leaf net is routed round one.
export PORGY_MACRO_SPLIT = 1
# Over 300 clock gates sit at the top of their branches. Level balancing is asked for, but a trial with and
# without it gave the same arrivals: flops still spread over about 200 to 280 ps.
# The tree is built on clk alone and stops at the gates and cluster buffers, which drive their registers
# directly: in flow-13 the tree builder gave every gated and cluster net two more levels of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -balance_levels -clk_nets clk
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export PORGY_SDC = flow/constraints/porgy_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# On flow-8's routed database the placement estimate read 9.5 ps more slack than sign-off's extraction
# on the median failing endpoint, 56 ps more at the 75th percentile and up to 215 ps on long nets.
# Setup is repaired with the 75th percentile as margin.
export SETUP_SLACK_MARGIN = 50

# ROUTING
# Global routing adds wire that placement's estimates did not see (flow-9: an SDFHx1 driving 37.9 fF at
# a 489 ps slew), so slew, load, setup and hold are repaired again with global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_pre.tcl
# The detailed router stops after this many passes whether or not it is clean; the default is its own
# limit of 64. A first pass through sign-off may set fewer on the command line, and its record says so.
export DETAILED_ROUTE_END_ITERATION ?= 64
# flow-12's first pass left 36,099 violations and wrote no report of where they were, since the stock
# arguments write one every fifth pass only. Each pass now writes its own.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
# The platform has no antenna diode cell, so a repair after detailed routing could only route again.
# check_antennas still reports after the router, and the sign-off judges the routed wires.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# ECO
# The ECO's detailed route ends at this pass, counted from zero; its margins are in flow/eco.mk. The
# default is the router's own limit, and a run that stops earlier says so in its record.
export PORGY_ECO_ROUTE_PASSES ?= 64
