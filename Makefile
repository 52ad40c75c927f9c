# targets of lqg_slice; the synthesis and layout steps come from tools/flow.mk

THREADS ?= 8
SIGNOFF := signoff run signoff/lqg_slice.toml
SIGNOFF_DIR := build/signoff

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all test ci model-test cases bench bench-verilator signoff-quick mutants coverage early check-floorplan check-supply signoff

all: place

# model and bench
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 tests/gen_cases.py

bench:
	SIM_HOOK=tools/poppy_bench.sh tests/run_bench.sh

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
	THREADS=$(SCAN_THREADS) tests/scan/run_scan.sh shift $(SCAN_DEF)

xcheck:
	THREADS=$(SCAN_THREADS) tests/scan/run_scan.sh xcheck $(SCAN_DEF)

# every supply pin on its net and each grid joined
check-supply: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$< openroad -no_splash -exit flow/check_supply.tcl > $(FLOW_DIR)/check_supply.log 2>&1 || (tail -20 $(FLOW_DIR)/check_supply.log; exit 1)
	grep -E "supply pins without|PSM-0040" $(FLOW_DIR)/check_supply.log

# what CI runs on every landing
test: ci
ci: model-test bench signoff-quick mutants place eqcheck-synth early check-floorplan check-supply scan-sim xcheck

# every check of the sign-off command on the latest layout
signoff:
	$(SIGNOFF) --out $(SIGNOFF_DIR)/lqg_slice

# the small picture of the README
runs/place.png: $(FLOW_DIR)/place.png
	convert $< -resize 640x -colors 64 $@
