# Iksano-ROI global route settings

# Repair slew and load with 10% margin after global routing too
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

# Route the clock nets on M4 to M7
# The tree is built and balanced on M5 estimates, but the router put 55% of
# the clock wire on M2 and M3, whose resistance is about twice as high. The
# routed tree then came out 15 ps wider than its estimate, and its far
# leaves slower.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
