# ============================================================================
# fastroute.tcl  Global-route layers and capacity adjustments
# ============================================================================
# Metal2 loses most capacity to pin access and the followpin vias, so it is
# derated hardest and the upper layers least. The placer reads the same
# figures for its congestion estimate.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets of the top run on the upper layers only, out of the way of the
# spine's crowded Metal2 and Metal3.
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# GRT_LAYER_ADJUSTMENTS holds layer and adjustment pairs. The adjustments
# are stored in the database, so a level that changes them for its global
# route sources this file again there.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
