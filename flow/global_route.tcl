# Gaultheria-SRC global routing layers

# Keep more of M2 and M3 free for pin access, and move the longer wires up
# to M4 to M7. After the stock 0.25 on every layer, global routing used 45%
# of M2 and 5% of M5 and M7, and detailed routing opened with 24,790
# violations, 80% of them on M2. With 0.50, 0.35, 0.25 and 0.15 (route 05)
# it opened with 19,529 (revision A) and 21,262 (revision B), still two
# thirds of them on M2, while M5 carried 14% and M7 1% of their resources,
# and detailed routing took 1:33 and 2:16. The placer keeps the stock
# figures, because these are set only ahead of global routing.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
