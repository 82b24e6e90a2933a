# Channel partition global routing layers

# Reserve a quarter of M2 and M3 for the router's pin access, but only a tenth of M4 to M6,
# which carry a sixth of the demand or less. The overflow sits on M3 and M5 under the north
# pin field, where every boundary net comes down from its M5 pin.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
