# GLOBAL ROUTE LAYER ADJUSTMENTS
# The platform takes a quarter of every layer's capacity. At that setting global routing left M2 and M3
# at 32% and 30% of their resources and M4 to M7 at 1 to 16%, and the detailed router's first pass left
# most of its violations on M2 (end-of-line keep-outs, shorts) around cell pins. Less room on M2 and M3
# moves the longer connections up and leaves those layers to pin access. Set here rather than in the
# floorplan, so that the placer's routability model keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
