# $(call NAME,FILE_LIST,TOP,LOG)
# netlist with specify blocks off
check_simulate_rtl = poppy sim +define+FUNCTIONAL --threads 4 -f $(1) --top $(2) > $(3) 2>&1
check_simulate_netlist = poppy sim -nospecify +define+FUNCTIONAL --threads 4 -f $(1) --top $(2) > $(3) 2>&1
