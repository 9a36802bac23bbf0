# Gaultheria-SRC global routing layers

# Keep more of M2 and M3 free for pin access. After the stock 0.25 on every
# layer, global routing used 45% of M2 and 5% of M5 and M7, and detailed
# routing opened with 24,790 violations, 80% of them on M2. The placer keeps
# the stock figures, because these are set only ahead of global routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
