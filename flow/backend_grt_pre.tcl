# CLOCK LAYERS
# The tree was estimated on M5, so it is routed on M5 to M7, clear of the crowded lower layers
set_routing_layers -clock M5-M7
