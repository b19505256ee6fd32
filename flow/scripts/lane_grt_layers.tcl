source [file join [file dirname [info script]] lane_route_layers.tcl]

# The global router keeps a little less of M2 and M3 in reserve than the placer assumed. With 0.2,
# the incremental route after the hold repair at global route stopped on one gcell of overflow below
# the SRAM row (GRT-0232, capacity 17, usage 18, lane-u).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
