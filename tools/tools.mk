# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route, four threads
PLACE_ROUTE = laypnr -threads 4 -no_splash -exit

# simulation
SIMULATE = poppy sim

# equivalence
PROVE = eqcheck --config

# the tree builder's own bound on skew, given to the clock tree step
PLACE_ROUTE_CTS_ARGS = -max_skew 0.1

include tools/equiv.mk
include tools/sim.mk
