# targets of lqg_slice; the synthesis and layout steps come from tools/flow.mk

THREADS ?= 8
SIGNOFF := signoff run signoff/lqg_slice.toml
SIGNOFF_DIR := build/signoff

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all test ci model-test cases bench bench-verilator signoff-quick mutants coverage early check-floorplan check-supply check-route signoff handoff

all: place

# model and bench
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 tests/gen_cases.py

bench:
	SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

bench-verilator:
	tests/run_bench.sh

# sign-off checks on the sources
signoff-quick:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/quick

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_DIR)/coverage

# constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) --early $< --out $(SIGNOFF_DIR)/early

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py $< flow/settings.tcl

# scan shift through every chain, and no unknown control output after reset,
# on the gate netlist of a placed or later DEF. The DEF is no prerequisite, so
# these targets never rebuild the layout.
.PHONY: scan-sim xcheck
SCAN_DEF ?= $(FLOW_DIR)/3_place.def
SCAN_THREADS ?= 4

scan-sim:
	SIM_HOOK=$(SCAN_HOOK) THREADS=$(SCAN_THREADS) tests/scan/run_scan.sh shift $(SCAN_DEF)

xcheck:
	SIM_HOOK=$(SCAN_HOOK) THREADS=$(SCAN_THREADS) tests/scan/run_scan.sh xcheck $(SCAN_DEF)

# router and antenna violations and slack of the routed layout after the ECO
check-route: final
	python3 scripts/check_route.py $(FLOW_DIR)/5_3_eco.rpt

# every supply pin on its net and each grid joined
check-supply: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$< openroad -no_splash -exit flow/check_supply.tcl > $(FLOW_DIR)/check_supply.log 2>&1 || (tail -20 $(FLOW_DIR)/check_supply.log; exit 1)
	grep -E "supply pins without|PSM-0040" $(FLOW_DIR)/check_supply.log

# What CI runs on every landing: the releases' checks and flows in one make
# and release 2.3's in another, side by side, each in its own order; the
# patched sources that both read are made first
.PHONY: ci-releases ci-release23
test: ci
ci:
	$(MAKE) eco1-sources
	$(MAKE) release22-sources
	$(MAKE) release23-sources
	$(MAKE) -j 2 ci-releases ci-release23

ci-releases:
	$(MAKE) -j 1 model-test bench signoff-quick mutants coverage place equiv-synth early check-floorplan check-supply scan-sim xcheck \
	    check-route equiv-route eco1-model-test eco1-bench eco1-quick eco1-route equiv-eco1 release12-quick release12-fill-check

# The second make runs release 2.3's checks on its sources, its flow, which
# is release 2.1's with the spare stage, and the run that release 2.3's mend
# makes pass, on release 2.2's function, where it must fail; the flows of
# releases 2.0.1 to 2.2 are left to make grade133-route, make release21-route
# and make release22-route.
ci-release23:
	$(MAKE) -j 1 release23-quick release23-model-test release23-bench release23-bench16 release23-mutants release23-coverage \
	    release23-synth release23-route release23-early release23-floorplan release23-spare-check release23-equiv \
	    release23-clear-check release23-before

# every check of the sign-off command on the routed layout, then the own
# checks that the command does not make; the own checks run whatever the
# verdict, and the target fails if either part fails. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lqg_slice || status=1; \
	$(MAKE) -k check-clock scan-sim xcheck pair-check pin-check SCAN_DEF=$(FLOW_DIR)/6_final.def || status=1; \
	exit $$status

# what chip integration takes, with a manifest of every file
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SDC = $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
handoff: final
	$(MAKE) views $(HANDOFF_SDC) VIEWS_DB=$(FLOW_DIR)/6_final.odb
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/rtl $(HANDOFF_DIR)/constraints
	cp $(DESIGN_FILES) $(HANDOFF_DIR)/rtl/
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_power.v $(VIEW_LIBS) $(HANDOFF_DIR)/
	for corner in $(VIEW_CORNERS); do \
	    cp $(FLOW_DIR)/6_final_$${corner%%_*}.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/
	cp $(CONSTRAINTS) $(HANDOFF_DIR)/constraints/
	python3 scripts/write_manifest.py $(HANDOFF_DIR)

# the small picture of the README: the routed macro
$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(FLOW_DIR)/final_image.log)

runs/layout.png: $(FLOW_DIR)/final.png
	convert $< -resize 640x -colors 64 $@

# the placement picture of runs/
runs/place.png: $(FLOW_DIR)/place.png
	convert $< -resize 640x -colors 64 $@

# hand-off views of the routed macro and the checks of two abutted copies;
# VIEWS_DB names another layout database (and VIEWS_DIR and PAIR_DIR other
# folders) for an earlier stage. No layout stage is a prerequisite, so these
# targets never rebuild one.
include tools/views.mk
VIEWS_DIR ?= $(BUILD_DIR)/views
PAIR_DIR ?= $(BUILD_DIR)/pair
VIEWS_DB ?= $(lastword $(wildcard $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/6_final.odb))
VIEWS_SPEF_STEM ?= $(if $(wildcard $(VIEWS_DB:.odb=_typ.spef)),$(VIEWS_DB:.odb=))
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_KIT_LIBS := $(LAYOUT_LIBS) $(FAST_LAYOUT_LIBS) \
    $(foreach size,512x64 256x64 256x48,$(BUILD_DIR)/kit/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
VIEW_STEP = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) $(VIEW_SESSION) flow/views.tcl
PAIR_STEP = PAIR_MODE=$(1) PAIR_CORNER=$(2) PAIR_DIR=$(3) PAIR_TOP=$(PAIR_DIR)/lqg_pair.v \
    PAIR_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v PAIR_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef PAIR_VIEW=$(4) \
    $(VIEW_SESSION) flow/pair.tcl
PAIR_TABLES := $(foreach corner,slow fast,$(PAIR_DIR)/flat_$(corner).slack $(PAIR_DIR)/views_$(corner).slack)

.PHONY: views pair-check pin-check

views: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_LIBS)

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DB) $(LAYOUT_LIBS) flow/views.tcl
	@test -n "$(VIEWS_DB)" || (echo "views: no routed database in $(FLOW_DIR), and no VIEWS_DB"; exit 1)
	mkdir -p $(VIEWS_DIR)
	$(call logged,VIEWS_SPEF_STEM=$(VIEWS_SPEF_STEM) $(call VIEW_STEP,abstract),$(VIEWS_DIR)/abstract.log)
	cat $(VIEWS_DIR)/parasitics.txt

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl $(CONSTRAINTS)
	$(call logged,$(call VIEW_STEP,$*),$(VIEWS_DIR)/$*_sdc.log)
	grep "^views:" $(VIEWS_DIR)/$*_sdc.log

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl $(firstword $(CONSTRAINTS)) constraints/common.sdc
	$(call logged,$(call VIEW_STEP,$(firstword $(subst _, ,$*))),$(VIEWS_DIR)/$*.log)
	grep "^views:" $(VIEWS_DIR)/$*.log

# each copy timed flat on its routed netlist and parasitics, then as its view,
# at slow and fast; the comparison must then fail on a view with one
# clock-to-output arc 200 ps late
$(PAIR_DIR)/lqg_pair.v: $(VIEWS_DIR)/$(DESIGN_TOP).lef scripts/pair_netlist.py
	mkdir -p $(PAIR_DIR)
	python3 scripts/pair_netlist.py $(VIEWS_DIR)/$(DESIGN_TOP).v $@

pair-check: $(PAIR_DIR)/lqg_pair.v $(VIEW_LIBS) $(VIEW_KIT_LIBS) constraints/pair.sdc flow/pair.tcl
	rm -rf $(PAIR_DIR)/bad && mkdir -p $(PAIR_DIR)/bad
	for name in slow_1p08V_125C fast_1p32V_m40C; do \
	    corner=$${name%%_*}; \
	    view=$(VIEWS_DIR)/$(DESIGN_TOP)_$$name.lib; \
	    for mode in flat views; do \
	        $(call PAIR_STEP,$$mode,$$corner,$(PAIR_DIR),$$view) > $(PAIR_DIR)/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(PAIR_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	python3 scripts/compare_pair.py $(PAIR_TABLES) > $(PAIR_DIR)/compare.txt; status=$$?; cat $(PAIR_DIR)/compare.txt; exit $$status
	python3 scripts/pair_shift_arc.py $(VIEWS_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.lib $(PAIR_DIR)/bad/view.lib slope_out_valid 0.2
	cp $(PAIR_DIR)/clock_mean_slow.txt $(PAIR_DIR)/bad/
	$(call logged,$(call PAIR_STEP,views,slow,$(PAIR_DIR)/bad,$(PAIR_DIR)/bad/view.lib),$(PAIR_DIR)/bad/views_slow.log)
	if python3 scripts/compare_pair.py $(PAIR_DIR)/flat_slow.slack $(PAIR_DIR)/bad/views_slow.slack > $(PAIR_DIR)/bad/compare.txt; then \
	    echo "pair-check: FAIL, a view 200 ps off passed"; exit 1; fi
	grep "FAIL" $(PAIR_DIR)/bad/compare.txt
	@echo "pair-check: pass, and a view with one arc 200 ps late fails as it must"

# east pins against their west partners, then once on a copy of the abstract
# with one east pin moved a track north, which must fail
PIN_REFERENCE ?=
pin-check: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/check_pins.py $< $(PIN_REFERENCE)
	mkdir -p $(VIEWS_DIR)/bad
	awk '/PIN slope_out_data\[0\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42 } \
	    /END slope_out_data\[0\]$$/ { moved = 0 } { print }' $< > $(VIEWS_DIR)/bad/moved_pin.lef
	if python3 scripts/check_pins.py $(VIEWS_DIR)/bad/moved_pin.lef $(PIN_REFERENCE) > $(VIEWS_DIR)/bad/check_pins.txt; then \
	    echo "pin-check: FAIL, an abstract with a moved pin passed"; exit 1; fi
	cat $(VIEWS_DIR)/bad/check_pins.txt
	@echo "pin-check: pass, and an abstract with one pin moved fails as it must"

# Release 1.1: the patched copy of the frozen sources under build/eco1, its
# vectors and bench; each patch in eco/ applies to the copy, never to the
# sources of release 1.0
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_DESIGN := eco/design.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(ECO1_DIR)/sources.done
ECO1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

.PHONY: eco1-sources eco1-model-test eco1-bench eco1-bench-verilator

eco1-sources: $(ECO1_SOURCES)

$(ECO1_SOURCES): $(ECO1_PATCHES) $(shell find rtl tb model tests/gen_cases.py tests/test_model.py -type f)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/tests
	mkdir -p $(ECO1_DIR)/tests
	cp -r rtl tb model $(ECO1_DIR)/
	cp tests/gen_cases.py tests/test_model.py $(ECO1_DIR)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_DIR) < $$patch || exit 1; done
	python3 $(ECO1_DIR)/tests/gen_cases.py
	touch $@

eco1-model-test: $(ECO1_SOURCES)
	python3 -m pytest -q $(ECO1_DIR)/tests/test_model.py eco/test_saturation_bound.py

eco1-bench: $(ECO1_SOURCES)
	DESIGN=$(ECO1_DESIGN) BENCH_BUILD=$(ECO1_DIR)/bench SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

eco1-bench-verilator: $(ECO1_SOURCES)
	DESIGN=$(ECO1_DESIGN) BENCH_BUILD=$(ECO1_DIR)/bench tests/run_bench.sh

include tools/eco.mk

# sign-off of release 1.1 and the own checks on its layout
ECO1_SIGNOFF := signoff run signoff/lqg_slice_eco1.toml
ECO1_DEF := $(ECO1_FLOW)/6_final.def
ECO1_CHECKS = CLOCK_DEF=$(ECO1_DEF) SCAN_DEF=$(ECO1_DEF) DESIGN=$(ECO1_DESIGN) \
    VIEWS_DB=$(ECO1_FLOW)/6_final.odb VIEWS_DIR=$(ECO1_DIR)/views PAIR_DIR=$(ECO1_DIR)/pair

.PHONY: eco1-quick eco1-route eco1-checks eco1-signoff eco1-handoff

# the ECO through detailed routing, held to the flow's bars
eco1-route: $(ECO1_DEF)
	python3 scripts/check_route.py $(ECO1_FLOW)/6_final.rpt

eco1-quick: $(ECO1_SOURCES)
	$(ECO1_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/eco1_quick

eco1-checks:
	$(MAKE) -k check-clock scan-sim xcheck pair-check pin-check $(ECO1_CHECKS)

eco1-signoff: eco1
	status=0; \
	$(ECO1_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lqg_slice_eco1 || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

# the hand-off set of release 1.1, beside that of release 1.0
ECO1_HANDOFF := $(ECO1_DIR)/handoff
eco1-handoff: eco1
	$(MAKE) views $(foreach mode,func shift,$(ECO1_DIR)/views/$(DESIGN_TOP)_$(mode).sdc) $(ECO1_CHECKS)
	rm -rf $(ECO1_HANDOFF) && mkdir -p $(ECO1_HANDOFF)/rtl $(ECO1_HANDOFF)/constraints
	cp $(ECO1_FILES) $(ECO1_HANDOFF)/rtl/
	cp $(ECO1_FLOW)/6_final.gds $(ECO1_HANDOFF)/$(DESIGN_TOP).gds
	cd $(ECO1_DIR)/views && cp $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_power.v \
	    $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib) $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc $(CURDIR)/$(ECO1_HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	    cp $(ECO1_FLOW)/6_final_$${corner%%_*}.spef $(ECO1_HANDOFF)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(CONSTRAINTS) $(ECO1_HANDOFF)/constraints/
	python3 scripts/write_manifest.py $(ECO1_HANDOFF)

# the picture of runs/eco1.rst: the macros and the cells that the ECO added
$(ECO1_DIR)/cells.def: $(FLOW_DIR)/6_final.def $(ECO1_FLOW)/6_final.def scripts/eco_cells_def.py
	python3 scripts/eco_cells_def.py $(FLOW_DIR)/6_final.def $(ECO1_FLOW)/6_final.def $@

$(ECO1_DIR)/cells.png: $(ECO1_DIR)/cells.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(ECO1_DIR)/cells_image.log)

runs/eco1_cells.png: $(ECO1_DIR)/cells.png
	convert $< -resize 960x -colors 64 $@

# Release 1.2: test mode timed in sign-off, views of the shift mode and metal
# fill, on the routed database of release 1.1 with no logic change
REL12_DIR := $(BUILD_DIR)/release12
REL12_FLOW := $(REL12_DIR)/flow
REL12_DEF := $(REL12_FLOW)/6_final.def
REL12_VIEWS := $(REL12_DIR)/views
REL12_PAIR := $(REL12_DIR)/pair

# metal fill on the routed database of release 1.1, then Activ fill in the
# streamed layout alone, since the technology LEF has no Activ layer
.PHONY: release12-fill

release12-fill: $(REL12_FLOW)/6_final.gds

$(REL12_DEF): $(ECO1_DEF) $(STAGE_SCRIPTS) flow/fill.tcl flow/fill_rules.json
	mkdir -p $(REL12_FLOW)
	$(call logged,FILL_DIR=$(REL12_FLOW) FILL_START=$(ECO1_FLOW)/6_final.odb $(LAYPNR_PINNED) flow/fill.tcl,$(REL12_FLOW)/6_final.log)
	cat $(REL12_FLOW)/6_final.rpt

$(REL12_FLOW)/6_final.gds: $(REL12_DEF) scripts/merge_gds.py scripts/activ_fill.py flow/fill_rules.json
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $< $(REL12_FLOW)/6_final_metal.gds,$(REL12_FLOW)/6_final_gds.log)
	$(call logged,$(PYTHON_EXE) scripts/activ_fill.py $< $(REL12_FLOW)/6_final_metal.gds flow/fill_rules.json $@,$(REL12_FLOW)/6_final_activ.log)
	cat $(REL12_FLOW)/6_final_activ.log

# pictures of the filled layout, drawn with the fill shown: a crop where single
# shapes show, and the whole die
FILL_CROP ?= 1590 1830 1650 1870
FILL_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REL12_DEF) IMAGE_PNG=$@ IMAGE_AREA="$(1)" \
    openroad -gui -no_splash -exit flow/image_crop.tcl

$(REL12_FLOW)/fill_crop.png: $(REL12_DEF) flow/image_crop.tcl
	$(call logged,$(call FILL_IMAGE,$(FILL_CROP)),$(REL12_FLOW)/fill_crop_image.log)

runs/fill.png: $(REL12_FLOW)/fill_crop.png
	convert $< -resize 960x -colors 64 $@

$(REL12_FLOW)/final.png: $(REL12_DEF) flow/image_crop.tcl
	$(call logged,$(call FILL_IMAGE,0 0 3301.92 2063.88),$(REL12_FLOW)/final_image.log)

runs/fill_layout.png: $(REL12_FLOW)/final.png
	convert $< -resize 640x -colors 64 $@

# Views and model checks of both modes on the layout that REL12_DB names. The
# shift mode's views and its written SDC come from the test-mode constraints,
# in which scan_en is timed.
REL12_DB ?= $(REL12_FLOW)/6_final.odb
REL12_VIEW_VARS = VIEWS_DB=$(REL12_DB) VIEWS_DIR=$(REL12_VIEWS) PAIR_DIR=$(REL12_PAIR)
SHIFT_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_shift_$(corner).lib)
SHIFT_PAIR_DIR = $(PAIR_DIR)/shift
SHIFT_PAIR_TABLES = $(foreach corner,slow fast,$(SHIFT_PAIR_DIR)/flat_$(corner).slack $(SHIFT_PAIR_DIR)/views_$(corner).slack)
SHIFT_PAIR_STEP = PAIR_SDC=constraints/pair_test.sdc $(call PAIR_STEP,$(1),$(2),$(3),$(4))

.PHONY: release12-views release12-pair-check shift-views shift-pair-check

release12-views:
	$(MAKE) views shift-views $(REL12_VIEWS)/$(DESIGN_TOP)_func.sdc $(REL12_VIEWS)/$(DESIGN_TOP)_shift.sdc $(REL12_VIEW_VARS)

release12-pair-check:
	$(MAKE) pair-check shift-pair-check $(REL12_VIEW_VARS)

shift-views: $(SHIFT_VIEW_LIBS)

$(SHIFT_VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl \
    constraints/test.sdc constraints/common.sdc
	$(call logged,VIEWS_MODE=shift VIEWS_SDC=constraints/test.sdc $(call VIEW_STEP,$(firstword $(subst _, ,$*))),$(VIEWS_DIR)/shift_$*.log)
	grep "^views:" $(VIEWS_DIR)/shift_$*.log

# Release 1.2 hands off the shift mode as the test-mode constraints give it,
# under the name that releases 1.0 and 1.1 used for their shift mode.
$(REL12_VIEWS)/$(DESIGN_TOP)_shift.sdc: $(REL12_VIEWS)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl \
    constraints/test.sdc constraints/common.sdc
	$(call logged,VIEWS_SDC=constraints/test.sdc VIEWS_DB=$(REL12_DB) VIEWS_DIR=$(REL12_VIEWS) VIEWS_STEP=shift \
	    $(VIEW_SESSION) flow/views.tcl,$(REL12_VIEWS)/shift_sdc.log)
	grep "^views:" $(REL12_VIEWS)/shift_sdc.log

# the pair in shift mode, flat and from the shift views, at slow and fast;
# the comparison must then fail on a view with one scan output's
# clock-to-output arc 200 ps late
shift-pair-check: $(PAIR_DIR)/lqg_pair.v $(SHIFT_VIEW_LIBS) $(VIEW_KIT_LIBS) constraints/pair_test.sdc flow/pair.tcl
	rm -rf $(SHIFT_PAIR_DIR) && mkdir -p $(SHIFT_PAIR_DIR)/bad
	for name in slow_1p08V_125C fast_1p32V_m40C; do \
	    corner=$${name%%_*}; \
	    view=$(VIEWS_DIR)/$(DESIGN_TOP)_shift_$$name.lib; \
	    for mode in flat views; do \
	        $(call SHIFT_PAIR_STEP,$$mode,$$corner,$(SHIFT_PAIR_DIR),$$view) > $(SHIFT_PAIR_DIR)/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(SHIFT_PAIR_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	python3 scripts/compare_pair.py $(SHIFT_PAIR_TABLES) > $(SHIFT_PAIR_DIR)/compare.txt; status=$$?; cat $(SHIFT_PAIR_DIR)/compare.txt; exit $$status
	python3 scripts/pair_shift_arc.py $(VIEWS_DIR)/$(DESIGN_TOP)_shift_slow_1p08V_125C.lib $(SHIFT_PAIR_DIR)/bad/view.lib 'scan_out[0]' 0.2
	cp $(SHIFT_PAIR_DIR)/clock_mean_slow.txt $(SHIFT_PAIR_DIR)/bad/
	$(call logged,$(call SHIFT_PAIR_STEP,views,slow,$(SHIFT_PAIR_DIR)/bad,$(SHIFT_PAIR_DIR)/bad/view.lib),$(SHIFT_PAIR_DIR)/bad/views_slow.log)
	if python3 scripts/compare_pair.py $(SHIFT_PAIR_DIR)/flat_slow.slack $(SHIFT_PAIR_DIR)/bad/views_slow.slack > $(SHIFT_PAIR_DIR)/bad/compare.txt; then \
	    echo "shift-pair-check: FAIL, a view 200 ps off passed"; exit 1; fi
	grep "FAIL" $(SHIFT_PAIR_DIR)/bad/compare.txt
	@echo "shift-pair-check: pass, and a view with one scan output arc 200 ps late fails as it must"

# The pair at the typical corner in both modes, flat and from the typical
# views, compared as at slow and fast
TYP_PAIR_DIR = $(PAIR_DIR)/typ
TYP_PAIR_TABLES = $(TYP_PAIR_DIR)/$(1)/flat_typ.slack $(TYP_PAIR_DIR)/$(1)/views_typ.slack

.PHONY: typ-pair-check
typ-pair-check: $(PAIR_DIR)/lqg_pair.v $(VIEWS_DIR)/$(DESIGN_TOP)_typ_1p20V_25C.lib $(VIEWS_DIR)/$(DESIGN_TOP)_shift_typ_1p20V_25C.lib \
    $(VIEW_KIT_LIBS) constraints/pair_test.sdc flow/pair.tcl
	rm -rf $(TYP_PAIR_DIR) && mkdir -p $(TYP_PAIR_DIR)/func $(TYP_PAIR_DIR)/shift
	for mode in flat views; do \
	    $(call PAIR_STEP,$$mode,typ,$(TYP_PAIR_DIR)/func,$(VIEWS_DIR)/$(DESIGN_TOP)_typ_1p20V_25C.lib) \
	        > $(TYP_PAIR_DIR)/func/$${mode}_typ.log 2>&1 || { tail -20 $(TYP_PAIR_DIR)/func/$${mode}_typ.log; exit 1; }; \
	    $(call SHIFT_PAIR_STEP,$$mode,typ,$(TYP_PAIR_DIR)/shift,$(VIEWS_DIR)/$(DESIGN_TOP)_shift_typ_1p20V_25C.lib) \
	        > $(TYP_PAIR_DIR)/shift/$${mode}_typ.log 2>&1 || { tail -20 $(TYP_PAIR_DIR)/shift/$${mode}_typ.log; exit 1; }; \
	done
	status=0; \
	for mode in func shift; do \
	    python3 scripts/compare_pair.py $(call TYP_PAIR_TABLES,$$mode) > $(TYP_PAIR_DIR)/$$mode/compare.txt || status=1; \
	    echo "$$mode:"; cat $(TYP_PAIR_DIR)/$$mode/compare.txt; \
	done; \
	exit $$status

# the kit's main DRC rules on a strip across the boundary of two abutted
# copies, then on the same strip with the west copy's fill shape nearest the
# boundary moved 0.1 um from the east copy's nearest metal on its layer, which
# must fail. STRIP_GDS names another layout; it is no prerequisite, so this
# target never rebuilds it.
STRIP_GDS ?= $(REL12_FLOW)/6_final.gds
STRIP_DIR ?= $(REL12_DIR)/strip
STRIP_THREADS ?= 4
STRIP_STEP = $(PYTHON_EXE) scripts/pair_strip.py $(STRIP_GDS) $(STRIP_DIR)/$(1) --threads $(STRIP_THREADS)

.PHONY: release12-pair-drc release12-fill-timing

release12-pair-drc:
	@test -f $(STRIP_GDS) || (echo "release12-pair-drc: $(STRIP_GDS) not found"; exit 1)
	mkdir -p $(STRIP_DIR)
	$(call STRIP_STEP,abutted) > $(STRIP_DIR)/abutted.log 2>&1; status=$$?; cat $(STRIP_DIR)/abutted.log; exit $$status
	if $(call STRIP_STEP,misplaced) --misplace > $(STRIP_DIR)/misplaced.log 2>&1; then \
	    echo "release12-pair-drc: FAIL, a strip with a misplaced fill shape passed"; exit 1; fi
	grep "moved to" $(STRIP_DIR)/misplaced.log
	grep "markers in the counted band" $(STRIP_DIR)/misplaced.log
	@echo "release12-pair-drc: pass, and a strip with one fill shape moved onto the boundary fails as it must"

# Parasitics of the layout without fill, of the filled layout as sign-off
# extracts it, and of the filled layout with every fill shape grounded; each
# then timed in both modes at slow and fast. Neither layout is a
# prerequisite, so this target never rebuilds one; run it with -j 3.
FILL_TIMING_DIR ?= $(REL12_DIR)/fill_timing
FILL_TIMING_BEFORE ?= $(ECO1_FLOW)/6_final.def
FILL_TIMING_AFTER ?= $(REL12_DEF)
FILL_TIMING_SHIFT_SDC ?= $(firstword $(wildcard constraints/test.sdc) constraints/shift.sdc)
FILL_TIMING_FUNC_SDC ?= constraints/func.sdc
FILL_TIMING_STATES := none fill grounded
FILL_TIMING_THREADS ?= 4
FILL_TIMING_SESSION = FILL_TIMING_DEF=$(if $(filter none,$(1)),$(FILL_TIMING_BEFORE),$(FILL_TIMING_AFTER)) \
    FILL_TIMING_STEM=$(FILL_TIMING_DIR)/$(1) FILL_TIMING_NETS=$(FILL_TIMING_DIR)/nets.txt FLOW_BUILD=$(BUILD_DIR) \
    openroad -no_splash -threads $(FILL_TIMING_THREADS) -exit flow/fill_parasitics.tcl

release12-fill-timing:
	@for layout in $(FILL_TIMING_BEFORE) $(FILL_TIMING_AFTER); do \
	    test -f $$layout || { echo "release12-fill-timing: $$layout not found"; exit 1; }; \
	done
	mkdir -p $(FILL_TIMING_DIR)
	rm -f $(FILL_TIMING_DIR)/nets.txt $(FILL_TIMING_DIR)/fill_timing.txt \
	    $(foreach state,$(FILL_TIMING_STATES),$(FILL_TIMING_DIR)/$(state)_*.spef $(FILL_TIMING_DIR)/$(state).nets $(FILL_TIMING_DIR)/$(state).rows)
	$(MAKE) $(FILL_TIMING_DIR)/fill_timing.txt
	cat $(FILL_TIMING_DIR)/fill_timing.txt

# the nets are chosen on the layout without fill
$(FILL_TIMING_DIR)/none_typ.spef:
	$(call logged,FILL_TIMING_STEP=extract $(call FILL_TIMING_SESSION,none),$(FILL_TIMING_DIR)/none_extract.log)

$(FILL_TIMING_DIR)/fill_typ.spef: $(FILL_TIMING_DIR)/none_typ.spef
	$(call logged,FILL_TIMING_STEP=extract $(call FILL_TIMING_SESSION,fill),$(FILL_TIMING_DIR)/fill_extract.log)

$(FILL_TIMING_DIR)/grounded_typ.spef: $(FILL_TIMING_DIR)/none_typ.spef
	$(call logged,FILL_TIMING_STEP=ground $(call FILL_TIMING_SESSION,grounded),$(FILL_TIMING_DIR)/grounded_extract.log)

$(FILL_TIMING_DIR)/%.rows: $(FILL_TIMING_DIR)/%_typ.spef
	rm -f $@
	for mode in func shift; do \
	    sdc=$(FILL_TIMING_FUNC_SDC); test $$mode = func || sdc=$(FILL_TIMING_SHIFT_SDC); \
	    for corner in slow fast; do \
	        session=$(FILL_TIMING_DIR)/$*_$${mode}_$$corner; \
	        FILL_TIMING_STEP=time FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner FILL_TIMING_SDC=$$sdc \
	            FILL_TIMING_ROW=$$session.row $(call FILL_TIMING_SESSION,$*) > $$session.log 2>&1 \
	            || { tail -20 $$session.log; exit 1; }; \
	        printf '%s\t' $* >> $@; cat $$session.row >> $@; \
	    done; \
	done

$(FILL_TIMING_DIR)/fill_timing.txt: $(foreach state,$(FILL_TIMING_STATES),$(FILL_TIMING_DIR)/$(state).rows) scripts/fill_table.py
	python3 scripts/fill_table.py $(FILL_TIMING_DIR) > $@.part
	mv $@.part $@

# sign-off of release 1.2 and the own checks on its filled layout
REL12_SIGNOFF := signoff run signoff/lqg_slice_release12.toml
REL12_CHECKS = CLOCK_DEF=$(REL12_DEF) SCAN_DEF=$(REL12_DEF) DESIGN=$(ECO1_DESIGN) \
    VIEWS_DB=$(REL12_FLOW)/6_final.odb VIEWS_DIR=$(REL12_VIEWS) PAIR_DIR=$(REL12_PAIR)

.PHONY: release12-fill-check release12-quick release12-checks release12-signoff release12-handoff release12-release

# the fill stage through the merged GDS, held to the flow's bars
release12-fill-check: release12-fill
	python3 scripts/check_route.py $(REL12_FLOW)/6_final.rpt

release12-quick: $(ECO1_SOURCES)
	$(REL12_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/release12_quick

release12-checks:
	$(MAKE) -k check-clock scan-sim xcheck pin-check release12-pair-check release12-pair-drc $(REL12_CHECKS)

release12-signoff: release12-fill
	status=0; \
	$(REL12_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lqg_slice_release12 || status=1; \
	$(MAKE) release12-checks || status=1; \
	exit $$status

# the hand-off set of release 1.2: views of both modes, and parasitics and
# layout of the filled macro
REL12_HANDOFF := $(REL12_DIR)/handoff
REL12_VIEW_FILES := $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_power.v $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_shift_$(corner).lib)

release12-handoff: release12-fill
	$(MAKE) release12-views
	rm -rf $(REL12_HANDOFF) && mkdir -p $(REL12_HANDOFF)/rtl $(REL12_HANDOFF)/constraints
	cp $(ECO1_FILES) $(REL12_HANDOFF)/rtl/
	cp $(REL12_FLOW)/6_final.gds $(REL12_HANDOFF)/$(DESIGN_TOP).gds
	cd $(REL12_VIEWS) && cp $(REL12_VIEW_FILES) $(CURDIR)/$(REL12_HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	    cp $(REL12_FLOW)/6_final_$${corner%%_*}.spef $(REL12_HANDOFF)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(CONSTRAINTS) constraints/test.sdc $(REL12_HANDOFF)/constraints/
	python3 scripts/write_manifest.py $(REL12_HANDOFF)

# the release run of a clean checkout: releases 1.0 and 1.1 rebuilt, release
# 1.2's hand-off set, then its sign-off with the figures recorded. The set
# comes first because --record rewrites runs/signoff.csv, and the manifest
# must name the commit with no change.
release12-release:
	status=0; \
	$(MAKE) release12-handoff || status=1; \
	$(MAKE) release12-signoff SIGNOFF_FLAGS="--record $(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# Release 2.0, the 133 MHz grade: release 1.1's patched sources synthesized
# and laid out again with clk at 7.5 ns and axi_clk at 15 ns, in the outline
# and with the pins of release 1.2. The flow of the releases runs in a make of
# its own on the grade's build folder, constraints and settings, on a pinned
# thread count of its own, so that it can run beside the releases' flow.
G133_DIR := $(BUILD_DIR)/grade133
G133_DESIGN := eco/design_133.json
G133_SDC := constraints/func_133.sdc
G133_SETTINGS := flow/settings_133.tcl
G133_THREADS := 6
G133_FLOW := $(G133_DIR)/flow
G133_FILL := $(G133_DIR)/fill
G133_DEF := $(G133_FILL)/6_final.def
G133_VIEWS := $(G133_DIR)/views
G133_PAIR := $(G133_DIR)/pair
G133_MAKE = $(MAKE) BUILD_DIR=$(G133_DIR) THREADS=$(G133_THREADS) LAYOUT_THREADS=$(G133_THREADS) \
    DESIGN_FILES="$(ECO1_FILES)" CONSTRAINTS="$(G133_SDC) constraints/test.sdc constraints/common.sdc" \
    SYNTH_SDC=$(G133_SDC) FLOW_SETTINGS=$(G133_SETTINGS)
G133_SIGNOFF := signoff run signoff/lqg_slice_133.toml

.PHONY: grade133-bench grade133-bench-verilator grade133-quick grade133-mutants grade133-coverage \
    grade133-synth grade133-route grade133-equiv grade133-fill grade133-fill-check

# The bench of release 1.1 at 7.5 ns, in both simulators. The bench drives
# and samples its pins period/8 after each clock edge, 0.9375 ns at 7.5 ns,
# which its own 1 ps precision cannot hold, so these runs and sign-off take
# the precision of the grade's description (100 fs) for every file.
G133_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(G133_DESIGN)"))["bench"]["timescale"])')
G133_BENCH = DESIGN=$(G133_DESIGN) BENCH_BUILD=$(G133_DIR)/bench BENCH_TIMESCALE=$(G133_TIMESCALE)
grade133-bench: $(ECO1_SOURCES)
	$(G133_BENCH) SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

grade133-bench-verilator: $(ECO1_SOURCES)
	$(G133_BENCH) tests/run_bench.sh

# sign-off's checks on the sources
grade133-quick: $(ECO1_SOURCES)
	$(G133_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/grade133_quick

grade133-mutants: $(ECO1_SOURCES)
	$(G133_SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/grade133_mutants -j $(G133_THREADS)

grade133-coverage: $(ECO1_SOURCES)
	$(G133_SIGNOFF) --only coverage --out $(SIGNOFF_DIR)/grade133_coverage

# synthesis and its equivalence, then the flow through detailed routing, the
# ECO stage and filler cells, held to the flow's bars, and the routed
# netlist's equivalence with release 1.1's RTL
grade133-synth: $(ECO1_SOURCES)
	$(G133_MAKE) synth equiv-synth

grade133-route: $(ECO1_SOURCES)
	$(G133_MAKE) check-route

grade133-equiv: $(ECO1_SOURCES)
	$(G133_MAKE) equiv-route

# metal fill as in release 1.2, and Activ fill in the streamed layout
grade133-fill: $(ECO1_SOURCES)
	$(G133_MAKE) final
	$(MAKE) $(G133_FILL)/6_final.gds

$(G133_DEF): $(G133_FLOW)/6_final.def $(STAGE_SCRIPTS) $(G133_SETTINGS) flow/fill.tcl flow/fill_rules.json
	mkdir -p $(G133_FILL)
	$(call logged,FILL_DIR=$(G133_FILL) FILL_START=$(G133_FLOW)/6_final.odb FLOW_SETTINGS=$(G133_SETTINGS) \
	    $(call layout_session,$(G133_DIR),$(G133_THREADS)) flow/fill.tcl,$(G133_FILL)/6_final.log)
	cat $(G133_FILL)/6_final.rpt

$(G133_FILL)/6_final.gds: $(G133_DEF) scripts/merge_gds.py scripts/activ_fill.py flow/fill_rules.json
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $< $(G133_FILL)/6_final_metal.gds,$(G133_FILL)/6_final_gds.log)
	$(call logged,$(PYTHON_EXE) scripts/activ_fill.py $< $(G133_FILL)/6_final_metal.gds flow/fill_rules.json $@,$(G133_FILL)/6_final_activ.log)
	cat $(G133_FILL)/6_final_activ.log

grade133-fill-check: grade133-fill
	python3 scripts/check_route.py $(G133_FILL)/6_final.rpt

# The views and checks of the grade's filled layout, each in the grade's make
# so that its constraints, settings and folders follow; pins are compared
# with release 1.2's abstract
G133_CHECK_VARS = VIEWS_DB=$(G133_FILL)/6_final.odb VIEWS_DIR=$(G133_VIEWS) PAIR_DIR=$(G133_PAIR) \
    VIEWS_SDC=$(G133_SDC) PAIR_SDC=constraints/pair_133.sdc CLOCK_DEF=$(G133_DEF) SCAN_DEF=$(G133_DEF) \
    SCAN_BUILD=$(G133_DIR)/scan DESIGN=$(G133_DESIGN) PIN_REFERENCE=$(REL12_VIEWS)/$(DESIGN_TOP).lef

.PHONY: grade133-early grade133-floorplan grade133-views grade133-checks grade133-typ-pair-check grade133-pair-drc grade133-fill-timing \
    grade133-signoff grade133-handoff grade133-release

grade133-early:
	$(G133_SIGNOFF) --early $(G133_FLOW)/3_place.def --out $(SIGNOFF_DIR)/grade133_early

grade133-floorplan:
	$(G133_MAKE) check-floorplan

grade133-views:
	$(G133_MAKE) views shift-views $(G133_VIEWS)/$(DESIGN_TOP)_func.sdc $(G133_CHECK_VARS)
	$(MAKE) $(G133_VIEWS)/$(DESIGN_TOP)_shift.sdc

# the grade hands off the shift mode as the test-mode constraints give it
$(G133_VIEWS)/$(DESIGN_TOP)_shift.sdc: $(G133_VIEWS)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl \
    constraints/test.sdc constraints/common.sdc
	$(call logged,VIEWS_SDC=constraints/test.sdc VIEWS_DB=$(G133_FILL)/6_final.odb VIEWS_DIR=$(G133_VIEWS) VIEWS_STEP=shift \
	    $(VIEW_SESSION) flow/views.tcl,$(G133_VIEWS)/shift_sdc.log)
	grep "^views:" $(G133_VIEWS)/shift_sdc.log

grade133-checks:
	$(MAKE) $(REL12_VIEWS)/$(DESIGN_TOP).lef $(REL12_VIEW_VARS)
	$(G133_MAKE) -k check-clock scan-sim xcheck pin-check pair-check shift-pair-check $(G133_CHECK_VARS)

# the picture of the grade's routed macro in runs/, drawn as release 1.0's
$(G133_FLOW)/final.png: $(G133_FLOW)/6_final.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(G133_FLOW)/final_image.log)

runs/grade133.png: $(G133_FLOW)/final.png
	convert $< -resize 640x -colors 64 $@

grade133-typ-pair-check:
	$(G133_MAKE) typ-pair-check $(G133_CHECK_VARS)

grade133-pair-drc:
	$(MAKE) release12-pair-drc STRIP_GDS=$(G133_FILL)/6_final.gds STRIP_DIR=$(G133_DIR)/strip

# timing of the grade without fill, with fill as sign-off extracts it and
# with every fill shape grounded
grade133-fill-timing:
	$(MAKE) -j 3 release12-fill-timing FILL_TIMING_DIR=$(G133_DIR)/fill_timing FILL_TIMING_BEFORE=$(G133_FLOW)/6_final.def \
	    FILL_TIMING_AFTER=$(G133_DEF) FILL_TIMING_FUNC_SDC=$(G133_SDC)

# sign-off of the grade, which needs release 1.2's layout for its frozen
# outline and pins, then the own checks on the grade's filled layout
grade133-signoff: $(REL12_DEF)
	$(MAKE) grade133-fill
	status=0; \
	$(G133_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lqg_slice_133 || status=1; \
	$(MAKE) -k grade133-checks grade133-pair-drc grade133-fill-timing || status=1; \
	exit $$status

# the hand-off set of the grade, as release 1.2's
G133_HANDOFF := $(G133_DIR)/handoff
grade133-handoff: grade133-fill
	$(MAKE) grade133-views
	rm -rf $(G133_HANDOFF) && mkdir -p $(G133_HANDOFF)/rtl $(G133_HANDOFF)/constraints
	cp $(ECO1_FILES) $(G133_HANDOFF)/rtl/
	cp $(G133_FILL)/6_final.gds $(G133_HANDOFF)/$(DESIGN_TOP).gds
	cd $(G133_VIEWS) && cp $(REL12_VIEW_FILES) $(CURDIR)/$(G133_HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	    cp $(G133_FILL)/6_final_$${corner%%_*}.spef $(G133_HANDOFF)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(G133_SDC) constraints/test.sdc constraints/common.sdc $(G133_HANDOFF)/constraints/
	python3 scripts/write_manifest.py $(G133_HANDOFF)

# the release run of a clean checkout: the grade's hand-off set, then
# releases 1.0 to 1.2 rebuilt for the frozen start and the grade signed off
# with its figures recorded, after the manifest as for release 1.2
grade133-release:
	status=0; \
	$(MAKE) grade133-handoff || status=1; \
	$(MAKE) grade133-signoff SIGNOFF_FLAGS="--record $(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# Every release's verdict from one clean checkout. The layouts are built side
# by side and the grade's hand-off set before any record is written. The
# sign-off runs then go one after another, since a single run of the grade
# takes about 30 GB at its peak.
.PHONY: release-run release-run-releases release-run-grade133
RELEASE_SIGNOFF_JOBS := 8
release-run:
	$(MAKE) eco1-sources
	$(MAKE) -j 2 release-run-releases release-run-grade133
	status=0; \
	$(MAKE) grade133-release SIGNOFF_FLAGS="-j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	$(MAKE) signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	$(MAKE) eco1-signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	$(MAKE) release12-signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	exit $$status

release-run-releases:
	$(MAKE) -j 1 release12-fill

release-run-grade133:
	$(MAKE) -j 1 grade133-fill

# Release 2.1: the grade with clusters of spare cells, so that a later logic
# fix can be made in metal alone. The floorplan is made in a folder of its
# own; the spare stage reads it and writes the floorplan database from which
# the grade's placement and later stages run in the release's make. The
# spare stage's prerequisites hold every input of the floorplan, so it always
# runs ahead of the inner make, which then finds its floorplan up to date.
G21_DIR := $(BUILD_DIR)/release21
G21_SOURCES := $(ECO1_SOURCES)
G21_FILES = $(ECO1_FILES)
G21_DESIGN := $(G133_DESIGN)
G21_LEVEL := lqg_slice_133_spares
G21_OUT := release21
G21_SETTINGS := flow/settings_21.tcl
G21_FLOW := $(G21_DIR)/flow
G21_FLOOR := $(G21_DIR)/floorplan
G21_FILL := $(G21_DIR)/fill
G21_DEF := $(G21_FILL)/6_final.def
G21_VIEWS := $(G21_DIR)/views
G21_PAIR := $(G21_DIR)/pair
G21_MAKE_VARS = THREADS=$(G133_THREADS) LAYOUT_THREADS=$(G133_THREADS) \
    DESIGN_FILES="$(G21_FILES)" CONSTRAINTS="$(G133_SDC) constraints/test.sdc constraints/common.sdc" \
    SYNTH_SDC=$(G133_SDC) FLOW_SETTINGS=$(G21_SETTINGS)
G21_MAKE = $(MAKE) BUILD_DIR=$(G21_DIR) $(G21_MAKE_VARS)
G21_KIT_LIBS := $(foreach size,512x64 256x64 256x48,$(G21_DIR)/kit/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
G21_FLOOR_INPUTS := $(G21_SOURCES) tools/synth.tcl $(G133_SDC) constraints/test.sdc constraints/common.sdc \
    flow/settings.tcl $(G133_SETTINGS) $(G21_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/scan_swap.tcl flow/read_bands.tcl flow/pdn.tcl
G21_SIGNOFF := signoff run signoff/$(G21_LEVEL).toml

.PHONY: release21-synth release21-spares release21-place release21-route release21-fill release21-fill-check \
    release21-floorplan release21-spare-check release21-equiv release21-early

$(G21_FLOW)/2_floorplan.def: $(G21_FLOOR_INPUTS) flow/spares.tcl
	$(G21_MAKE) synth $(G21_KIT_LIBS)
	mkdir -p $(G21_FLOOR) && ln -sfn ../synth $(G21_FLOOR)/synth
	$(MAKE) BUILD_DIR=$(G21_FLOOR) $(G21_MAKE_VARS) floorplan
	mkdir -p $(G21_FLOW)
	$(call logged,SPARE_START=$(G21_FLOOR)/flow/2_floorplan.odb FLOW_SETTINGS=$(G21_SETTINGS) $(call layout_session,$(G21_DIR),$(G133_THREADS)) flow/spares.tcl,$(G21_FLOW)/2_spares.log)
	grep "^spares:" $(G21_FLOW)/2_spares.log

release21-spares: $(G21_SOURCES)
	$(MAKE) $(G21_FLOW)/2_floorplan.def

release21-synth: release21-spares
	$(G21_MAKE) equiv-synth

release21-place: release21-spares
	$(G21_MAKE) place

# the flow through detailed routing, the ECO stage and filler cells, held to
# the flow's bars
release21-route: release21-spares
	$(G21_MAKE) check-route
	$(MAKE) $(G21_FLOW)/6_1_reset.def

# the placed layout against the floorplan and scan targets, the function's
# cells to 62% and the spares to their own area
G21_SETTINGS_FILES := flow/settings.tcl $(G133_SETTINGS) $(G21_SETTINGS)
release21-floorplan:
	python3 scripts/check_floorplan.py $(G21_FLOW)/3_place.def $(G21_SETTINGS_FILES)

release21-early:
	$(G21_SIGNOFF) --early $(G21_FLOW)/3_place.def --out $(SIGNOFF_DIR)/$(G21_OUT)_early

release21-equiv:
	$(G21_MAKE) equiv-route EQROUTE_DEF=$(G21_FLOW)/6_1_reset.def

# Every register within reach of a spare of each type, on the placed layout
# and on the latest final layout, which must exist; then once on the placed
# layout with the two-input NAND spares of the west half left out, which
# must fail
SPARE_DEF ?= $(lastword $(wildcard $(G21_FLOW)/3_place.def $(G21_FLOW)/6_final.def $(G21_DEF)))
release21-spare-check:
	python3 scripts/check_spares.py $(G21_FLOW)/3_place.def $(G21_SETTINGS_FILES)
	@test "$(SPARE_DEF)" != "$(G21_FLOW)/3_place.def" || (echo "release21-spare-check: FAIL, no final layout in $(G21_FLOW) or $(G21_FILL)"; exit 1)
	python3 scripts/check_spares.py $(SPARE_DEF) $(G21_SETTINGS_FILES)
	python3 scripts/check_spares.py --drop-west sg13g2_nand2_1 $(G21_FLOW)/3_place.def $(G21_SETTINGS_FILES) \
	    > $(G21_FLOW)/spares_bad.txt; status=$$?; tail -3 $(G21_FLOW)/spares_bad.txt; \
	    if [ $$status -ne 1 ]; then echo "release21-spare-check: FAIL, the layout without west NAND spares gave $$status"; exit 1; fi
	@echo "release21-spare-check: pass, and the layout without the west NAND spares fails as it must"

# metal fill as in release 1.2, Activ fill in the streamed layout, and the
# stream written again with its time stamps at zero, so that two builds of
# one layout give one checksum
release21-fill: release21-spares
	$(G21_MAKE) final
	$(MAKE) $(G21_FILL)/6_final.gds

# The flow does not time the test mode's reset bypass, whose removal at fast
# the spares' deeper axi_clk tree shortened, so a stage of release 2.1 pads
# the short reset pins on the final layout before the fill.
$(G21_FLOW)/6_1_reset.def: $(G21_FLOW)/6_final.def $(STAGE_SCRIPTS) $(G133_SETTINGS) $(G21_SETTINGS) flow/reset_removal.tcl \
    constraints/test.sdc
	$(call logged,RESET_START=$(G21_FLOW)/6_final.odb FLOW_SETTINGS=$(G21_SETTINGS) \
	    $(call layout_session,$(G21_DIR),$(G133_THREADS)) flow/reset_removal.tcl,$(G21_FLOW)/6_1_reset.log)
	grep "^reset_removal:" $(G21_FLOW)/6_1_reset.log
	python3 scripts/check_route.py $(G21_FLOW)/6_1_reset.rpt

$(G21_DEF): $(G21_FLOW)/6_1_reset.def $(STAGE_SCRIPTS) $(G133_SETTINGS) $(G21_SETTINGS) flow/fill.tcl flow/fill_rules.json
	mkdir -p $(G21_FILL)
	$(call logged,FILL_DIR=$(G21_FILL) FILL_START=$(G21_FLOW)/6_1_reset.odb FLOW_SETTINGS=$(G21_SETTINGS) \
	    $(call layout_session,$(G21_DIR),$(G133_THREADS)) flow/fill.tcl,$(G21_FILL)/6_final.log)
	cat $(G21_FILL)/6_final.rpt

$(G21_FILL)/6_final.gds: $(G21_DEF) scripts/merge_gds.py scripts/activ_fill.py flow/fill_rules.json scripts/gds_without_time.py
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $< $(G21_FILL)/6_final_metal.gds,$(G21_FILL)/6_final_gds.log)
	$(call logged,$(PYTHON_EXE) scripts/activ_fill.py $< $(G21_FILL)/6_final_metal.gds flow/fill_rules.json $(G21_FILL)/6_final_stamped.gds,$(G21_FILL)/6_final_activ.log)
	cat $(G21_FILL)/6_final_activ.log
	python3 scripts/gds_without_time.py $(G21_FILL)/6_final_stamped.gds $@
	rm -f $(G21_FILL)/6_final_stamped.gds
	sha256sum $@

release21-fill-check: release21-fill
	python3 scripts/check_route.py $(G21_FILL)/6_final.rpt

# the stream written twice from the filled layout, which must give one checksum
release21-gds-repeat: release21-fill
	rm -rf $(G21_DIR)/gds_repeat && mkdir -p $(G21_DIR)/gds_repeat
	$(call logged,$(PYTHON_EXE) scripts/merge_gds.py $(G21_DEF) $(G21_DIR)/gds_repeat/metal.gds,$(G21_DIR)/gds_repeat/merge.log)
	$(call logged,$(PYTHON_EXE) scripts/activ_fill.py $(G21_DEF) $(G21_DIR)/gds_repeat/metal.gds flow/fill_rules.json $(G21_DIR)/gds_repeat/stamped.gds,$(G21_DIR)/gds_repeat/activ.log)
	python3 scripts/gds_without_time.py $(G21_DIR)/gds_repeat/stamped.gds $(G21_DIR)/gds_repeat/6_final.gds
	sha256sum $(G21_FILL)/6_final.gds $(G21_DIR)/gds_repeat/6_final.gds | tee $(G21_DIR)/gds_repeat/sha256.txt
	test "$$(cut -d' ' -f1 $(G21_DIR)/gds_repeat/sha256.txt | sort -u | wc -l)" -eq 1
	@echo "release21-gds-repeat: two builds of the stream give one checksum"

# the views and checks of release 2.1's filled layout in the release's make;
# pins against release 1.2's abstract
G21_CHECK_VARS = VIEWS_DB=$(G21_FILL)/6_final.odb VIEWS_DIR=$(G21_VIEWS) PAIR_DIR=$(G21_PAIR) \
    VIEWS_SDC=$(G133_SDC) PAIR_SDC=constraints/pair_133.sdc CLOCK_DEF=$(G21_DEF) SCAN_DEF=$(G21_DEF) \
    SCAN_BUILD=$(G21_DIR)/scan DESIGN=$(G21_DESIGN) PIN_REFERENCE=$(REL12_VIEWS)/$(DESIGN_TOP).lef

.PHONY: release21-views release21-checks release21-pair-drc release21-fill-timing release21-signoff \
    release21-handoff release21-release

release21-views:
	$(G21_MAKE) views shift-views $(G21_VIEWS)/$(DESIGN_TOP)_func.sdc $(G21_CHECK_VARS)
	$(MAKE) $(G21_VIEWS)/$(DESIGN_TOP)_shift.sdc

$(G21_VIEWS)/$(DESIGN_TOP)_shift.sdc: $(G21_VIEWS)/$(DESIGN_TOP).lef $(VIEW_KIT_LIBS) flow/views.tcl \
    constraints/test.sdc constraints/common.sdc
	$(call logged,VIEWS_SDC=constraints/test.sdc VIEWS_DB=$(G21_FILL)/6_final.odb VIEWS_DIR=$(G21_VIEWS) VIEWS_STEP=shift \
	    $(VIEW_SESSION) flow/views.tcl,$(G21_VIEWS)/shift_sdc.log)
	grep "^views:" $(G21_VIEWS)/shift_sdc.log

release21-checks:
	$(MAKE) $(REL12_VIEWS)/$(DESIGN_TOP).lef $(REL12_VIEW_VARS)
	$(G21_MAKE) -k check-clock scan-sim xcheck pin-check pair-check shift-pair-check $(G21_CHECK_VARS)
	$(MAKE) release21-spare-check SPARE_DEF=$(G21_DEF)

release21-pair-drc:
	$(MAKE) release12-pair-drc STRIP_GDS=$(G21_FILL)/6_final.gds STRIP_DIR=$(G21_DIR)/strip

release21-fill-timing:
	$(MAKE) -j 3 release12-fill-timing FILL_TIMING_DIR=$(G21_DIR)/fill_timing FILL_TIMING_BEFORE=$(G21_FLOW)/6_1_reset.def \
	    FILL_TIMING_AFTER=$(G21_DEF) FILL_TIMING_FUNC_SDC=$(G133_SDC)

# sign-off of release 2.1, which needs release 1.2's layout for its frozen
# outline and pins, then the own checks on the filled layout
release21-signoff: $(REL12_DEF)
	$(MAKE) release21-fill
	status=0; \
	$(G21_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(G21_LEVEL) || status=1; \
	$(MAKE) -k release21-checks release21-pair-drc release21-fill-timing || status=1; \
	exit $$status

# the hand-off set of release 2.1: the grade's set and the spare list
G21_HANDOFF := $(G21_DIR)/handoff
release21-handoff: release21-fill
	$(MAKE) release21-views
	rm -rf $(G21_HANDOFF) && mkdir -p $(G21_HANDOFF)/rtl $(G21_HANDOFF)/constraints
	cp $(G21_FILES) $(G21_HANDOFF)/rtl/
	cp $(G21_FILL)/6_final.gds $(G21_HANDOFF)/$(DESIGN_TOP).gds
	cd $(G21_VIEWS) && cp $(REL12_VIEW_FILES) $(CURDIR)/$(G21_HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	    cp $(G21_FILL)/6_final_$${corner%%_*}.spef $(G21_HANDOFF)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(G133_SDC) constraints/test.sdc constraints/common.sdc $(G21_HANDOFF)/constraints/
	python3 scripts/spare_list.py $(G21_DEF) spare_ $(G21_HANDOFF)/$(DESIGN_TOP)_spares.csv
	python3 scripts/write_manifest.py $(G21_HANDOFF)

# the release run of a clean checkout: the hand-off set, then sign-off with
# the figures recorded and the own checks
release21-release:
	status=0; \
	$(MAKE) release21-handoff || status=1; \
	$(MAKE) release21-signoff SIGNOFF_FLAGS="--record $(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# the placed spares over the macros, for runs/
$(G21_FLOW)/spares.def: $(G21_FLOW)/3_place.def scripts/eco_cells_def.py
	python3 scripts/eco_cells_def.py --prefix spare_ $< $@

$(G21_FLOW)/spares.png: $(G21_FLOW)/spares.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(G21_FLOW)/spares_image.log)

runs/spares.png: $(G21_FLOW)/spares.png
	convert $< -resize 960x -colors 64 $@

$(G21_FLOW)/final.png: $(G21_FLOW)/6_final.def flow/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl,$(G21_FLOW)/final_image.log)

runs/release21.png: $(G21_FLOW)/final.png
	convert $< -resize 640x -colors 64 $@

release21-quick: $(G21_SOURCES)
	$(G21_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/$(G21_OUT)_quick

# Release 2.1's verdict and release 1.0's from one clean checkout: the
# layouts of releases 1.0 to 1.2 (1.2's is the frozen start) beside release
# 2.1's hand-off set, then release 2.1's sign-off and release 1.0's, one
# after the other, since a single run of the grade takes most of the
# machine's memory
.PHONY: release21-run
release21-run:
	$(MAKE) eco1-sources
	$(MAKE) -j 2 release-run-releases release21-handoff
	status=0; \
	$(MAKE) release21-signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	$(MAKE) signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)" || status=1; \
	exit $$status

# The reach derivation of the specification: the delay of each spare type
# over a wire at slow, and the control registers' setup slack on release
# 2.0.1's routed layout, which this target does not rebuild
REACH_DEF ?= $(G133_FLOW)/6_final.def
release21-reach:
	@test -f $(REACH_DEF) || (echo "release21-reach: $(REACH_DEF) not found"; exit 1)
	mkdir -p $(G21_DIR)/reach
	$(call logged,REACH_DIR=$(G21_DIR)/reach FLOW_BUILD=$(G133_DIR) openroad -no_splash -exit scripts/spare_reach.tcl,$(G21_DIR)/reach/cells.log)
	cat $(G21_DIR)/reach/cells.txt
	$(call logged,REACH_STEP=control REACH_DIR=$(G21_DIR)/reach REACH_DEF=$(REACH_DEF) FLOW_BUILD=$(G133_DIR) FLOW_SETTINGS=$(G133_SETTINGS) \
	    openroad -no_splash -threads 4 -exit scripts/spare_reach.tcl,$(G21_DIR)/reach/control.log)
	cat $(G21_DIR)/reach/control_slack.txt

# Release 2.2: release 2.1's flow, spares and frozen outline on its function
# with the mends of eco/release22, which apply to a copy of release 2.1's
# patched sources. Its layout is a new run of the release 2.1 targets in a
# folder of its own.
R22_DIR := $(BUILD_DIR)/release22
R22_SRC := $(R22_DIR)/src
R22_DESIGN := eco/design_22.json
R22_PATCHES := $(sort $(wildcard eco/release22/*.patch))
R22_SOURCES := $(R22_DIR)/sources.done
R22_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R22_DESIGN)"))["files"]))')
R22_LEVEL := lqg_slice_release22
R22_SIGNOFF := signoff run signoff/$(R22_LEVEL).toml
R22_VARS = G21_DIR=$(R22_DIR) G21_SOURCES=$(R22_SOURCES) G21_FILES="$(R22_FILES)" G21_DESIGN=$(R22_DESIGN) \
    G21_LEVEL=$(R22_LEVEL) G21_OUT=release22
R22_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(R22_DESIGN)"))["bench"]["timescale"])')
R22_BENCH = DESIGN=$(R22_DESIGN) BENCH_BUILD=$(R22_DIR)/bench BENCH_TIMESCALE=$(R22_TIMESCALE)

.PHONY: release22-sources release22-model-test release22-bench release22-bench-verilator release22-bench16 \
    release22-bench16-verilator release22-quick release22-mutants release22-coverage

release22-sources: $(R22_SOURCES)

$(R22_SOURCES): $(ECO1_SOURCES) $(R22_PATCHES)
	rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)/tests
	cp -r $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(R22_SRC)/
	cp $(ECO1_DIR)/tests/gen_cases.py $(ECO1_DIR)/tests/test_model.py $(R22_SRC)/tests/
	for patch in $(R22_PATCHES); do patch -s -p1 -d $(R22_SRC) < $$patch || exit 1; done
	python3 $(R22_SRC)/tests/gen_cases.py
	touch $@

release22-model-test: $(R22_SOURCES)
	python3 -m pytest -q $(R22_SRC)/tests/test_model.py

release22-bench: $(R22_SOURCES)
	$(R22_BENCH) SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

release22-bench-verilator: $(R22_SOURCES)
	$(R22_BENCH) tests/run_bench.sh

# the 16-mode build, which sign-off's bench does not make: its description
# defines BENCH_MODES for the bench and lists the runs of that size
R22_DESIGN16 := eco/design_22_modes16.json
R22_BENCH16 = DESIGN=$(R22_DESIGN16) BENCH_BUILD=$(R22_DIR)/bench16 BENCH_TIMESCALE=$(R22_TIMESCALE)

release22-bench16: $(R22_SOURCES)
	$(R22_BENCH16) SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

release22-bench16-verilator: $(R22_SOURCES)
	$(R22_BENCH16) tests/run_bench.sh

release22-quick: $(R22_SOURCES)
	$(R22_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/release22_quick

release22-mutants: $(R22_SOURCES)
	$(R22_SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/release22_mutants -j $(G133_THREADS)

release22-coverage: $(R22_SOURCES)
	$(R22_SIGNOFF) --only coverage --out $(SIGNOFF_DIR)/release22_coverage

# the layout and its checks: release 2.1's targets on release 2.2's folder
# and sources
.PHONY: release22-synth release22-place release22-route release22-floorplan release22-early release22-equiv \
    release22-spare-check release22-fill release22-views release22-checks release22-pair-drc release22-fill-timing \
    release22-signoff release22-handoff release22-release release22-run

release22-synth release22-place release22-route release22-floorplan release22-early \
release22-spare-check release22-fill release22-views release22-checks release22-pair-drc release22-fill-timing \
release22-signoff release22-handoff release22-release: $(R22_SOURCES)
	$(MAKE) $(subst release22-,release21-,$@) $(R22_VARS)

# The routed netlist is proved against the synthesized one, which equiv-synth
# proves against the RTL, since the search of a direct proof did not end in
# the checker's hour (run L1)
R22_MAKE = $(MAKE) BUILD_DIR=$(R22_DIR) THREADS=$(G133_THREADS) LAYOUT_THREADS=$(G133_THREADS) DESIGN_FILES="$(R22_FILES)" \
    CONSTRAINTS="$(G133_SDC) constraints/test.sdc constraints/common.sdc" SYNTH_SDC=$(G133_SDC) FLOW_SETTINGS=$(G21_SETTINGS)
release22-equiv: $(R22_SOURCES)
	$(R22_MAKE) equiv-synth
	$(R22_MAKE) equiv-route EQROUTE_DEF=$(R22_DIR)/flow/6_1_reset.def EQROUTE_GOLDEN=$(R22_DIR)/synth/$(DESIGN_TOP).v

# Release 2.2's verdict from one clean checkout: the layouts of releases 1.0
# to 1.2 (1.2's is the frozen start) beside release 2.2's hand-off set, then
# its sign-off with the figures recorded
release22-run:
	$(MAKE) eco1-sources
	$(MAKE) release22-sources
	$(MAKE) -j 2 release-run-releases release22-handoff
	$(MAKE) release22-signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)"

# No register with an asynchronous clear from rst_n may reach a memory input
# or an AXI ready, on the synthesized netlist and on the routed one
.PHONY: release22-clear-check release22-before
release22-clear-check: $(R22_SOURCES)
	python3 scripts/check_async_clears.py $(R22_DIR)/synth/$(DESIGN_TOP).v $(SLOW_LIBS)
	@test -f $(R22_DIR)/eqroute/routed.v || (echo "release22-clear-check: FAIL, no routed netlist in $(R22_DIR)/eqroute"; exit 1)
	python3 scripts/check_async_clears.py $(R22_DIR)/eqroute/routed.v $(SLOW_LIBS)

# The runs and the check that came with release 2.2's mends, on release 2.1's
# function, where each must fail: the bench runs decisions and modes16 on
# release 2.1's RTL, and the clear check on its synthesized netlist
R22_BEFORE := $(R22_DIR)/before
R22_BEFORE_DESIGN = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = sys.argv[3].split(); \
    d["bench"]["plusargs"] = [sys.argv[4]]; json.dump(d, open(sys.argv[2], "w"), indent=2)'
release22-before: $(R22_SOURCES)
	mkdir -p $(R22_BEFORE)
	$(R22_BEFORE_DESIGN) $(R22_DESIGN) $(R22_BEFORE)/design.json "$(ECO1_FILES)" +test=decisions
	$(R22_BEFORE_DESIGN) $(R22_DESIGN16) $(R22_BEFORE)/design16.json "$(ECO1_FILES)" +test=modes16
	for design in design design16; do \
	    DESIGN=$(R22_BEFORE)/$$design.json BENCH_BUILD=$(R22_BEFORE)/$$design BENCH_TIMESCALE=$(R22_TIMESCALE) \
	        tests/run_bench.sh > $(R22_BEFORE)/$$design.log 2>&1; status=$$?; tail -4 $(R22_BEFORE)/$$design.log; \
	    if [ $$status -ne 1 ] || ! grep -q "BENCH FAIL" $(R22_BEFORE)/$$design.log; then \
	        echo "release22-before: FAIL, $$design on release 2.1's RTL gave $$status"; exit 1; fi; \
	done
	$(MAKE) BUILD_DIR=$(R22_BEFORE) THREADS=$(G133_THREADS) DESIGN_FILES="$(ECO1_FILES)" SYNTH_SDC=$(G133_SDC) \
	    CONSTRAINTS="$(G133_SDC) constraints/test.sdc constraints/common.sdc" FLOW_SETTINGS=$(G133_SETTINGS) synth
	python3 scripts/check_async_clears.py $(R22_BEFORE)/synth/$(DESIGN_TOP).v $(SLOW_LIBS) > $(R22_BEFORE)/clear_check.txt; \
	    status=$$?; tail -4 $(R22_BEFORE)/clear_check.txt; \
	    if [ $$status -ne 1 ]; then echo "release22-before: FAIL, the clear check on release 2.1 gave $$status"; exit 1; fi
	@echo "release22-before: pass, the runs decisions and modes16 and the clear check fail on release 2.1's function"

# the picture of release 2.2's routed macro for the README, drawn as release
# 1.0's
runs/release22.png: $(R22_SOURCES)
	$(MAKE) $(R22_DIR)/flow/final.png $(R22_VARS)
	convert $(R22_DIR)/flow/final.png -resize 640x -colors 64 $@

# Release 2.3: release 2.2 with the mend of eco/release23, which applies to
# a copy of release 2.2's patched sources, laid out again by release 2.1's
# targets in a folder of its own
R23_DIR := $(BUILD_DIR)/release23
R23_SRC := $(R23_DIR)/src
R23_DESIGN := eco/design_23.json
R23_DESIGN16 := eco/design_23_modes16.json
R23_PATCHES := $(sort $(wildcard eco/release23/*.patch))
R23_SOURCES := $(R23_DIR)/sources.done
R23_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R23_DESIGN)"))["files"]))')
R23_LEVEL := lqg_slice_release23
R23_SIGNOFF := signoff run signoff/$(R23_LEVEL).toml
R23_VARS = G21_DIR=$(R23_DIR) G21_SOURCES=$(R23_SOURCES) G21_FILES="$(R23_FILES)" G21_DESIGN=$(R23_DESIGN) \
    G21_LEVEL=$(R23_LEVEL) G21_OUT=release23
R23_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(R23_DESIGN)"))["bench"]["timescale"])')
R23_BENCH = DESIGN=$(R23_DESIGN) BENCH_BUILD=$(R23_DIR)/bench BENCH_TIMESCALE=$(R23_TIMESCALE)
R23_BENCH16 = DESIGN=$(R23_DESIGN16) BENCH_BUILD=$(R23_DIR)/bench16 BENCH_TIMESCALE=$(R23_TIMESCALE)

.PHONY: release23-sources release23-model-test release23-bench release23-bench-verilator release23-bench16 \
    release23-quick release23-mutants release23-coverage

release23-sources: $(R23_SOURCES)

$(R23_SOURCES): $(R22_SOURCES) $(R23_PATCHES)
	rm -rf $(R23_SRC) && mkdir -p $(R23_SRC)
	cp -r $(R22_SRC)/rtl $(R22_SRC)/tb $(R22_SRC)/model $(R22_SRC)/tests $(R23_SRC)/
	rm -rf $(R23_SRC)/tests/cases
	for patch in $(R23_PATCHES); do patch -s -p1 -d $(R23_SRC) < $$patch || exit 1; done
	python3 $(R23_SRC)/tests/gen_cases.py
	touch $@

release23-model-test: $(R23_SOURCES)
	python3 -m pytest -q $(R23_SRC)/tests/test_model.py

release23-bench: $(R23_SOURCES)
	$(R23_BENCH) SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

release23-bench-verilator: $(R23_SOURCES)
	$(R23_BENCH) tests/run_bench.sh

release23-bench16: $(R23_SOURCES)
	$(R23_BENCH16) SIM_HOOK=$(BENCH_HOOK) tests/run_bench.sh

release23-quick: $(R23_SOURCES)
	$(R23_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/release23_quick

release23-mutants: $(R23_SOURCES)
	$(R23_SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/release23_mutants -j $(G133_THREADS)

release23-coverage: $(R23_SOURCES)
	$(R23_SIGNOFF) --only coverage --out $(SIGNOFF_DIR)/release23_coverage

# the layout and its checks: release 2.1's targets on release 2.3's folder
# and sources
.PHONY: release23-synth release23-place release23-route release23-floorplan release23-early release23-equiv \
    release23-spare-check release23-fill release23-views release23-checks release23-pair-drc release23-fill-timing \
    release23-signoff release23-handoff release23-release release23-run release23-clear-check release23-before

release23-synth release23-place release23-route release23-floorplan release23-early \
release23-spare-check release23-fill release23-views release23-checks release23-pair-drc release23-fill-timing \
release23-signoff release23-handoff release23-release: $(R23_SOURCES)
	$(MAKE) $(subst release23-,release21-,$@) $(R23_VARS)

# the routed netlist against the synthesized one, which is proved against
# the RTL, as for release 2.2
R23_MAKE = $(MAKE) BUILD_DIR=$(R23_DIR) THREADS=$(G133_THREADS) LAYOUT_THREADS=$(G133_THREADS) DESIGN_FILES="$(R23_FILES)" \
    CONSTRAINTS="$(G133_SDC) constraints/test.sdc constraints/common.sdc" SYNTH_SDC=$(G133_SDC) FLOW_SETTINGS=$(G21_SETTINGS)
release23-equiv: $(R23_SOURCES)
	$(R23_MAKE) equiv-synth
	$(R23_MAKE) equiv-route EQROUTE_DEF=$(R23_DIR)/flow/6_1_reset.def EQROUTE_GOLDEN=$(R23_DIR)/synth/$(DESIGN_TOP).v

# Release 2.3's verdict from one clean checkout, as release 2.2's
release23-run:
	$(MAKE) eco1-sources
	$(MAKE) release22-sources
	$(MAKE) release23-sources
	$(MAKE) -j 2 release-run-releases release23-handoff
	$(MAKE) release23-signoff SIGNOFF_FLAGS="--record -j $(RELEASE_SIGNOFF_JOBS)"

release23-clear-check: $(R23_SOURCES)
	python3 scripts/check_async_clears.py $(R23_DIR)/synth/$(DESIGN_TOP).v $(SLOW_LIBS)
	@test -f $(R23_DIR)/eqroute/routed.v || (echo "release23-clear-check: FAIL, no routed netlist in $(R23_DIR)/eqroute"; exit 1)
	python3 scripts/check_async_clears.py $(R23_DIR)/eqroute/routed.v $(SLOW_LIBS)

# The bench run that came with release 2.3's mend, on release 2.2's RTL,
# where it must fail
R23_BEFORE := $(R23_DIR)/before
R23_BEFORE_RUN := staging
release23-before: $(R23_SOURCES)
	mkdir -p $(R23_BEFORE)
	$(R22_BEFORE_DESIGN) $(R23_DESIGN) $(R23_BEFORE)/design.json "$(R22_FILES)" +test=$(R23_BEFORE_RUN)
	DESIGN=$(R23_BEFORE)/design.json BENCH_BUILD=$(R23_BEFORE)/bench BENCH_TIMESCALE=$(R23_TIMESCALE) \
	    tests/run_bench.sh > $(R23_BEFORE)/bench.log 2>&1; status=$$?; tail -4 $(R23_BEFORE)/bench.log; \
	    if [ $$status -ne 1 ] || ! grep -q "BENCH FAIL" $(R23_BEFORE)/bench.log; then \
	        echo "release23-before: FAIL, the run $(R23_BEFORE_RUN) on release 2.2's RTL gave $$status"; exit 1; fi
	@echo "release23-before: pass, the run $(R23_BEFORE_RUN) fails on release 2.2's function"

# the picture of release 2.3's routed macro for the README
runs/release23.png: $(R23_SOURCES)
	$(MAKE) $(R23_DIR)/flow/final.png $(R23_VARS)
	convert $(R23_DIR)/flow/final.png -resize 640x -colors 64 $@
