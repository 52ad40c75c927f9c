THREADS ?= 8
BUILD_DIR ?= build
DESIGN_TOP ?= lqg_slice
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,512x64 256x64 256x48,$(KIT_LIB)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LAYPNR := FLOW_BUILD=$(BUILD_DIR) laypnr -threads $(THREADS) -exit

# a speed grade names its own synthesis constraints and flow settings, which
# the scripts read from the environment
SYNTH_SDC ?=
FLOW_SETTINGS ?=
export SYNTH_SDC FLOW_SETTINGS

# simulator hooks of the bench and the gate-level scan and reset runs
BENCH_HOOK := tools/poppy_bench.sh
SCAN_HOOK := tools/poppy_scan.sh

# run a step into its log, and show the end of the log if it fails
logged = $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)

.PHONY: synth floorplan place equiv-synth cts route eco final check-clock equiv-route

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(FLOW_DIR)/2_floorplan.def
place: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/4_cts.def
route: $(FLOW_DIR)/5_2_route.def
eco: $(FLOW_DIR)/5_3_eco.def
final: $(FLOW_DIR)/6_final.gds

$(SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl $(CONSTRAINTS) $(SYNTH_SDC) $(DESIGN_FILES)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call logged,THREADS=$(THREADS) gatesyn tools/synth.tcl $(DESIGN_TOP) $@ $(DESIGN_FILES),$(SYNTH_DIR)/synth.log)
	grep -E "FLOW-040|^cells|^worst" $(SYNTH_DIR)/synth.log

# The memories' Liberty gives the output load limit in farads in a library of
# picofarads; the layout reads a copy with the limit in the library's unit.
LAYOUT_LIBS := $(foreach size,512x64 256x64 256x48,$(BUILD_DIR)/kit/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
FAST_LAYOUT_LIBS := $(foreach size,512x64 256x64 256x48,$(BUILD_DIR)/kit/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)

$(BUILD_DIR)/kit/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

$(FLOW_DIR)/2_floorplan.def: $(SYNTH_DIR)/$(DESIGN_TOP).v $(LAYOUT_LIBS) $(CONSTRAINTS) flow/settings.tcl $(FLOW_SETTINGS) flow/floorplan.tcl \
    flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/read_bands.tcl flow/pdn.tcl
	mkdir -p $(FLOW_DIR)
	$(call logged,$(LAYPNR) flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	grep "^floorplan:" $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/2_floorplan.def flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS)
	$(call logged,$(LAYPNR) flow/place.tcl,$(FLOW_DIR)/3_place.log)
	cat $(FLOW_DIR)/3_place.rpt

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(FLOW_DIR)/place_image.log)

# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real synthesis folder with its inputs one level down
equiv-synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
	rm -rf $(SYNTH_DIR)/eq && mkdir -p $(SYNTH_DIR)/eq
	$(call logged,gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(SYNTH_DIR)/eq/findings.txt -o $(SYNTH_DIR)/eq/reference.v $(DESIGN_FILES),$(SYNTH_DIR)/eq/reference.log)
	cd $(SYNTH_DIR) && python3 $(CURDIR)/tools/eqcheck_job.py $(DESIGN_TOP).v eq hints
	cd $$(realpath $(SYNTH_DIR)) && eqcheck --config eq/job.yaml > eq/run.log 2>&1; status=$$?; tail -3 eq/run.log; exit $$status

# clock trees, routing and the final layout, each from the saved stage before
# it; the router and the repairs run on exactly 8 threads
LAYOUT_THREADS := 8
LAYPNR_PINNED := FLOW_BUILD=$(BUILD_DIR) laypnr -threads $(LAYOUT_THREADS) -exit
# a layout session on another build folder and thread count
layout_session = FLOW_BUILD=$(1) laypnr -threads $(2) -exit
STAGE_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/stage_report.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/3_place.def $(FAST_LAYOUT_LIBS) $(STAGE_SCRIPTS) flow/cts.tcl
	$(call logged,$(LAYPNR_PINNED) flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	cat $(FLOW_DIR)/4_cts.rpt

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.def $(STAGE_SCRIPTS) flow/global_route.tcl
	$(call logged,$(LAYPNR_PINNED) flow/global_route.tcl,$(FLOW_DIR)/5_1_grt.log)
	cat $(FLOW_DIR)/5_1_grt.rpt

$(FLOW_DIR)/5_2_route.def: $(FLOW_DIR)/5_1_grt.odb $(STAGE_SCRIPTS) flow/route.tcl
	$(call logged,$(LAYPNR_PINNED) flow/route.tcl,$(FLOW_DIR)/5_2_route.log)
	cat $(FLOW_DIR)/5_2_route.rpt

$(FLOW_DIR)/5_3_eco.def: $(FLOW_DIR)/5_2_route.def $(STAGE_SCRIPTS) flow/eco.tcl
	$(call logged,$(LAYPNR_PINNED) flow/eco.tcl,$(FLOW_DIR)/5_3_eco.log)
	cat $(FLOW_DIR)/5_3_eco.rpt

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_3_eco.def $(STAGE_SCRIPTS) flow/finish.tcl
	$(call logged,$(LAYPNR_PINNED) flow/finish.tcl,$(FLOW_DIR)/6_final.log)
	cat $(FLOW_DIR)/6_final.rpt

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/merge_gds.py
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $< $@,$(FLOW_DIR)/6_final_gds.log)

# insertion delay and skew of both clocks, each corner on its own parasitics,
# on the latest layout; then once on the slow corner with three times the
# capacitance, which puts the tree over the window and must fail
CLOCK_DEF ?= $(lastword $(wildcard $(FLOW_DIR)/4_cts.def $(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_3_eco.def $(FLOW_DIR)/6_final.def))
CLOCK_CHECK_DIR := $(BUILD_DIR)/clock_check
CLOCK_STEP = CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(1) CHECK_CORNER=$(2) FLOW_BUILD=$(BUILD_DIR) \
    openroad -no_splash -exit scripts/check_clock.tcl
check-clock: $(FAST_LAYOUT_LIBS)
	for corner in slow fast; do \
	    spef=$(CLOCK_DEF:.def=)_$$corner.spef; test -f $$spef || spef=; \
	    $(call CLOCK_STEP,$$spef,$$corner) || exit 1; \
	done
	@test -f $(CLOCK_DEF:.def=)_slow.spef || (echo "check-clock: no extracted slow corner for the failing case"; exit 1)
	mkdir -p $(CLOCK_CHECK_DIR)
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT 3.36 PF/' $(CLOCK_DEF:.def=)_slow.spef > $(CLOCK_CHECK_DIR)/heavy_slow.spef
	if $(call CLOCK_STEP,$(CLOCK_CHECK_DIR)/heavy_slow.spef,slow) > $(CLOCK_CHECK_DIR)/heavy_slow.log 2>&1; then \
	    echo "check-clock: FAIL, a tree over the window passed"; exit 1; fi
	grep -E "^clk .*FAIL" $(CLOCK_CHECK_DIR)/heavy_slow.log
	@echo "check-clock: pass, and a tree over the window fails as it must"

# the routed netlist against the RTL, in a folder of its own; the DEF is no
# prerequisite, so this target never rebuilds the layout. EQROUTE_GOLDEN
# names a gate netlist, such as the synthesized one that equiv-synth proves
# against the RTL, to prove the routed netlist against in place of the RTL.
EQROUTE_DEF ?= $(FLOW_DIR)/6_final.def
EQROUTE_DIR := $(BUILD_DIR)/eqroute
EQROUTE_GOLDEN ?=

equiv-route:
	@test -f $(EQROUTE_DEF) || (echo "equiv-route: $(EQROUTE_DEF) not found"; exit 1)
	rm -rf $(EQROUTE_DIR) && mkdir -p $(EQROUTE_DIR)/eq
	$(call logged,NETLIST_DEF=$(EQROUTE_DEF) NETLIST_VERILOG=$(EQROUTE_DIR)/routed.v \
	    openroad -no_splash -threads $(THREADS) -exit scripts/netlist_from_def.tcl,$(EQROUTE_DIR)/netlist.log)
	grep "^netlist:" $(EQROUTE_DIR)/netlist.log
ifeq ($(EQROUTE_GOLDEN),)
	$(call logged,gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQROUTE_DIR)/eq/findings.txt -o $(EQROUTE_DIR)/eq/reference.v $(DESIGN_FILES),$(EQROUTE_DIR)/eq/reference.log)
	cd $(EQROUTE_DIR) && THREADS=$(THREADS) python3 $(CURDIR)/tools/eqcheck_job.py routed.v eq
else
	cd $(EQROUTE_DIR) && THREADS=$(THREADS) python3 $(CURDIR)/tools/eqcheck_job.py --golden $(abspath $(EQROUTE_GOLDEN)) routed.v eq
endif
	cd $$(realpath $(EQROUTE_DIR)) && eqcheck --config eq/job.yaml > eq/run.log 2>&1; status=$$?; \
	    grep -E "points that differ|Verdict" eq/run.log || tail -3 eq/run.log; exit $$status
