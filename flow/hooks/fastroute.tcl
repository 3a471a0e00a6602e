# ROUTING LAYERS
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment M2-M5 0.25
# Over the macros M6 is the only horizontal layer left, and it carries the 1,152 mesh
# feedthroughs as straight wires beside straps that are already counted as blockages, so it
# and M7 keep more of their tracks than the layers with pin access.
set_global_routing_layer_adjustment M6-M7 0.10
