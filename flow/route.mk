# PARASITICS
# The platform's estimates, with the clock on M5 and resistance on M8 and M9, which it leaves at zero.
export LAYER_PARASITICS_FILE = flow/scripts/parasitics.tcl

# CLOCK TREE
# The SRAM clock pins leave the tree builder's macro tree and join the register tree after it. The SDC
# is read again once the tree stands, so port budgets follow the registers' mean arrival, and timing is
# repaired after that.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Over 300 clock gates sit at the top of their branches. Level balancing is asked for, but a trial with and
# without it gave the same arrivals: flops still spread over about 200 to 280 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -balance_levels
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export PORGY_SDC = flow/constraints/porgy_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# repair_design walks every net for 50 minutes at this size whether or not it finds work, so global
# routing does not repeat the placement's repair.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_pre.tcl
# The detailed router stops after this many passes whether or not it is clean; the default is its own
# limit of 64. A first pass through sign-off may set fewer on the command line, and its record says so.
export DETAILED_ROUTE_END_ITERATION ?= 64
# The platform has no antenna diode cell, so a repair after detailed routing could only route again.
# check_antennas still reports after the router, and the sign-off judges the routed wires.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1
