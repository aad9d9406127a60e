# simulator commands of the project's own checks: $(call NAME,FILE_LIST,TOP,LOG)
# the RTL runs in four states from X, the netlist with the kit's cell models
# and their specify blocks off, both with the memories' functional models
check_simulate_rtl = poppy sim +define+FUNCTIONAL --threads 4 -f $(1) --top $(2) > $(3) 2>&1
check_simulate_netlist = poppy sim -nospecify +define+FUNCTIONAL --threads 4 -f $(1) --top $(2) > $(3) 2>&1
