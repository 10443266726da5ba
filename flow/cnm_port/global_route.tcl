# Routing resources by layer, before global routing

# The first detailed pass of the partition left most of its violations on M2
# (11,436 end-of-line keep-outs and 2,558 shorts of 28,454), where global
# routing had used 64% of the tracks against 14% on M5. Global routes keep
# more of M2 free for pin access and move long horizontal wires up to M4.
# M3 stays at the stock 0.25: taking it to 0.40 as well pushed wire onto
# detours and cost 80 ps of setup at global routing. These are set here and
# not at the floorplan, since the placer reads them too.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
