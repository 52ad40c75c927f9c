# release 1.1: synthesis of the patched copy, its patch against release 1.0,
# the functional ECO on the routed database of release 1.0, and equivalence
ECO1_SYNTH := $(ECO1_DIR)/synth/$(DESIGN_TOP).v
ECO1_PATCH := $(ECO1_DIR)/patch.tcl
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach size,512x64 256x64 256x48,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

.PHONY: eco1-synth eco1 equiv-eco1

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_SOURCES) tools/synth.tcl $(CONSTRAINTS)
	rm -rf $(ECO1_DIR)/synth && mkdir -p $(ECO1_DIR)/synth
	$(call logged,THREADS=$(THREADS) gatesyn tools/synth.tcl $(DESIGN_TOP) $@ $(ECO1_FILES),$(ECO1_DIR)/synth/synth.log)
	grep -E "^cells|^worst" $(ECO1_DIR)/synth/synth.log

# the patch is taken against the gate netlist of the routed release 1.0
$(ECO1_DIR)/start.v: $(FLOW_DIR)/6_final.def scripts/netlist_from_def.tcl
	mkdir -p $(ECO1_DIR)
	$(call logged,NETLIST_DEF=$< NETLIST_VERILOG=$@ openroad -no_splash -threads $(THREADS) -exit scripts/netlist_from_def.tcl,$(ECO1_DIR)/start.log)

$(ECO1_PATCH): $(ECO1_DIR)/start.v $(ECO1_SYNTH) scripts/eco_patch.py
	$(call logged,python3 scripts/eco_patch.py $(ECO1_DIR)/start.v $(ECO1_SYNTH) \
	    --lib $(firstword $(SLOW_LIBS)) --lef $(ECO1_LEFS) --ignore-port 'scan_out*' -o $@,$(ECO1_DIR)/patch.log)
	grep -v "^eco_patch: \(changed\|added\)" $(ECO1_DIR)/patch.log

eco1: $(ECO1_FLOW)/6_final.gds

$(ECO1_FLOW)/6_final.def: $(ECO1_PATCH) $(FLOW_DIR)/6_final.def $(STAGE_SCRIPTS) flow/eco1.tcl
	mkdir -p $(ECO1_FLOW)
	$(call logged,ECO_DIR=$(ECO1_FLOW) ECO_PATCH=$(ECO1_PATCH) $(LAYPNR_PINNED) flow/eco1.tcl,$(ECO1_FLOW)/eco1.log)
	cat $(ECO1_FLOW)/6_final.rpt

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.def scripts/merge_gds.py
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $< $@,$(ECO1_FLOW)/6_final_gds.log)

# the ECO's netlist against the patched RTL, in the release 1.0 recipe
equiv-eco1: $(ECO1_SOURCES)
	$(MAKE) equiv-route EQROUTE_DEF=$(ECO1_FLOW)/6_final.def EQROUTE_DIR=$(ECO1_DIR)/eqroute DESIGN_FILES="$(ECO1_FILES)"
