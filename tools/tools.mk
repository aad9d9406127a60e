# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route, four threads
PLACE_ROUTE = laypnr -threads 4 -no_splash -exit

# simulation
SIMULATE = poppy sim

# equivalence
PROVE = eqcheck --config
