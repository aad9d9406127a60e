EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/place.v
EQUIV_BUDGET ?= 1200
EQUIV_LIBS = $(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst ' ','$(EQUIV_COMMA) ',$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

.PHONY: equiv
equiv: $(EQUIV_DIR)/equivalent

# eqcheck refuses paths through symbolic links, so it runs in the real folder;
# scan_out leaves both sides and stays a netlist wire for the chain ends
$(EQUIV_DIR)/equivalent: $(EQUIV_NETLIST) $(FLOW_RTL) tools/equiv.mk tools/equiv.yaml
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cd $$(realpath $(EQUIV_DIR)) && gatesyn ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings inputs/ref.findings --threads 4 -o inputs/ref.v \
	  $(abspath $(FLOW_RTL)) > ref.log 2>&1 || (tail -20 ref.log; false)

	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/net.v
	! grep -q -E '^ *(output|inout) .*scan_out' $(EQUIV_DIR)/inputs/net.v

	sed -e "s|@TOP@|$(FLOW_DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(PROVE) job.yaml > eqcheck.log 2>&1 || (tail -5 eqcheck.log; false)
	grep -m1 Verdict $(EQUIV_DIR)/eqcheck.log
	touch $@
