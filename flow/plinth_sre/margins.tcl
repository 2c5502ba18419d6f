# Top repair margins

# Hold behind the clock tree
# Placement estimates read hold within 2 ps of the routed extraction in mode func and 7 ps low in mode shift.
# Global routes repair hold again with their own margin.
set tree_hold_margin 5

# Setup on global routes
# Hold repair on global routes puts delay cells at the D pins of port registers, on paths that their neighbours
# also drive, and the ingress head registers ended at +5 ps with none kept. The global-route estimate reads
# setup 15 ps below the routed extraction, so 10 ps more is ample.
set route_setup_margin 10

# Hold on global routes
# The global-route estimate reads hold up to 2.6 ps better than the routed extraction in mode func and 1.7 ps
# in mode shift.
set route_hold_margin 5
