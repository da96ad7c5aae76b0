# Crowding Metal2 slows the detailed router most, so it is given the largest share of
# reserve. Clock nets above the leaves, the trunks among them, keep to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
