# global routing set-up
# the floorplan's layer adjustment doesn't reach this session, so the router would count every
# track as free and leave the detailed router the congestion; the lower layers, crowded by pin
# access and the M2 rails, are derated most. The clock nets route on M5 and M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.3
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2
set_routing_layers -signal M2-M7 -clock M5-M6
