# Channel partition global routing layers

# Reserve most of M2 and M3 for the detailed router's pin access and push the global routes up.
# With a quarter reserved (run C11), global routing loaded M2 and M3 to 46% and 48% and left
# M4 to M6 at 24%, 15% and 2%; the detailed router's first pass then ended with 19,207
# violations, four in five on M2 and M3 (end-of-line keep-out, shorts, spacing), and did
# not converge in three passes. A split of 0.6, 0.45, 0.2 and 0.15 left global routing in
# its overflow passes after 15 minutes (run C13, stopped), so M2 and M3 keep a little more.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
