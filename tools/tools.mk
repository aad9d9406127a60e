# synthesis
SYNTHESIZE = SYNTH_MEMORIES="$(FLOW_MEMORIES)" gatesyn tools/synth.tcl

# place and route
PLACE_ROUTE = laypnr -threads 4 -no_splash -exit

# simulation
SIMULATE = poppy sim

# equivalence
PROVE = eqcheck --config

# clock tree skew bound and register clock-pin slew aim (slow corner)
PLACE_ROUTE_CTS_ARGS = -max_skew 0.2 -max_slew 0.22

# timer settings of the timing-model step
PLACE_ROUTE_MODEL_HOOK = tools/model_timer.tcl

# hold repair in the output-pin revision: only ends that miss the margin, not
# those that the router's own repair would pad for coupling
PLACE_ROUTE_HOLD_ARGS = -hold_missed_only

include tools/equiv.mk
include tools/sim.mk
