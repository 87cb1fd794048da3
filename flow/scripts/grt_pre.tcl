# GLOBAL ROUTE LAYER ADJUSTMENTS
# The platform takes a quarter of every layer's capacity. At that setting global routing left M2 and M3
# at 32% and 30% of their resources and M4 to M7 at 1 to 16%, and the detailed router's first pass left
# most of its violations on M2 (end-of-line keep-outs, shorts) around cell pins. Less room on M2 and M3
# moves the longer connections up and leaves those layers to pin access. Set here rather than in the
# floorplan, so that the placer's routability model keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# SLEW AND LOAD MARGINS
# The repair after global routing works to limits 25% (slew) and 10% (load) inside Liberty's and the
# SDC's, since detailed routing and extraction add to what global routing's parasitics show: flow-16's
# repair here fixed 218 slew violations to none, and 224 pins were over the slew limit again on the
# routed database at SS, 16 after the ECO (worst 360.6 ps against 320), with one load 0.15 fF over at FF.
# At 15% inside, flow-17 kept 1 pin over after the ECO (320.6 ps) and flow-18 kept 5 (worst 332 ps, 22%
# above the repair's target of 272 ps); 25% inside puts that target at 240 ps.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 10

# CLOCK GATES
# The tree step keeps the gates at their cell through dont_use, which a new session has to set again.
set_dont_use [get_lib_cells */ICG*]

# TIMING REPAIR
# In flow-11 the repair after global routing ran for 2 h 03 min. The last-gasp pass, which visits every
# endpoint still short after the normal passes, is left out here, and what remains goes to the ECO after
# routing. Each repair reports its own run time.
proc ::repair_timing_helper { args } {
  foreach {kind arguments} [list \
    setup [list -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp] \
    hold [list -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40]] {
    set start [clock seconds]
    repair_timing {*}$arguments -verbose
    utl::info FLW 911 "The $kind repair after global routing took [expr { [clock seconds] - $start }] s."
  }
}
