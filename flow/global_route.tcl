# Gaultheria-SRC global routing layers

# Keep more of M2 and M3 free for pin access. After the stock 0.25 on every
# layer, global routing used 45% of M2 and 5% of M5 and M7, and detailed
# routing opened with 24,790 violations, 80% of them on M2. The placer keeps
# the stock figures, because these are set only ahead of global routing.
#
# Stronger figures did not pay (runs/route-06.rst): with 0.65, 0.50, 0.35
# and 0.15 revision A's global routing moved 29% of the M2 demand to M4 to
# M6, and detailed routing opened with 14% fewer violations, but its first
# three passes took 83 minutes against 72, and revision B's global routing
# kept overflow after 30 extra passes.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
