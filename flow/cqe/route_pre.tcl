# Top before global route: routing resource
# The platform reserves 25% of every layer (fastroute.tcl, set at the
# floorplan). On the top of run top-route-6 the first route had no overflow,
# but after the stage's slew repair the incremental route overflowed by one
# track in a few cells at the band's bottom edge beside channels 1 and 2,
# where the core trunk's delay buffers and the sequencer's hold buffers
# meet, and the router asked for 22%. With 22% the same database routed
# globally without overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
