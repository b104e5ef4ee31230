# DECAP AND FILL
# Decap and filler cells go in ahead of the router, so that its wires keep their spacing to them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
