# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
# Metal3 keeps less than the usual half: at 0.5 and 0.4 the dividers' and the
# queue's horizontal nets left gcell edges over capacity, and detailed routing
# takes seconds here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
