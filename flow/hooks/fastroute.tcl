# ROUTING LAYERS
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment M2-M4 0.25
# Over the macros M6 is the only horizontal layer and M5 and M7 the only vertical ones. M6
# carries the 1,152 mesh feedthroughs as straight wires beside straps that are already counted
# as blockages, so it and M7 keep all their tracks, and M5 most of them. With 0.25 on M5 and
# 0.10 on M6 and M7, global routing of the placed cells overflowed by 1,215, mostly on M6 over
# the centre data macros.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
