# Borax-TSE build and checks

SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/borax_tse.toml
OPENROAD_PYTHON = openroad -python -no_splash -exit
RESULTS = build/flow/results/asap7/borax_tse/base
REPORTS = build/flow/reports/asap7/borax_tse/base

FLOW_THREADS ?= $(THREADS)
include flow/flow.mk
include flow/handoff/views.mk

.PHONY: test ci model-test cases bench function engines xprop load-hold reset-checks selftest early shift-hold check-chains check-place signoff picture

# The test command: what CI runs
test ci:
	scripts/ci.sh

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases

# Testbench on the RTL, then mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j 4

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Six and ten engines
engines:
	THREADS=4 tests/run_engines.sh

# Four-state reset simulation, and its deliberate miss
xprop:
	scripts/xprop_sim.sh
	scripts/xprop_sim.sh --selftest --work build/xprop_selftest

# The load path holds between load beats, and a corrupted expected word is caught
load-hold:
	tests/eco1/run_load_hold.sh --rtl rtl --work build/load_hold/rtl
	tests/eco1/run_load_hold.sh --selftest --rtl rtl --work build/load_hold/selftest

# Resets and crossings: the ring and core reset cases in simulation, the fan-out of the
# asynchronously cleared registers, and each against the RTL without its mends
reset-checks: platform
	tests/reset/run_reset_cases.sh
	tests/reset/run_reset_cases.sh --selftest
	tests/reset/async_fanout.sh
	tests/reset/async_fanout.sh --selftest

# Own checks against their bad inputs
selftest: platform-refuses-stock check-views-selftest
	$(OPENROAD_PYTHON) scripts/check_layout.py selftest --work build/check_layout
	$(PYTHON) scripts/scan_shift_sim.py --selftest --work build/scan_sim_selftest

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 4

# Hold from ring_clk to clk is timed in the shift mode, and the cut constraints are caught
shift-hold: synth
	tests/reset/shift_hold.sh
	tests/reset/shift_hold.sh --selftest

check-chains: place
	$(OPENROAD_PYTHON) scripts/check_layout.py chains --odb $(RESULTS)/3_3_place_gp.odb --chains $(REPORTS)/scan_chains.txt

# Placed design: constraints match, endpoints constrained, macros legal, supplies joined
check-place: place
	@mkdir -p build/flow/checks
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/check_place.tcl > build/flow/checks/check_place.log 2>&1; \
	status=$$?; \
	grep -E "MISS|check_place:|' not found|no valid objects|unconstrained|missing set_|Warning: There" build/flow/checks/check_place.log | head -40; \
	if [ $$status -ne 0 ] || grep -qE "(port|pin|net|instance|clock|cell) '[^']*' not found|no valid objects|unconstrained endpoint|missing set_" build/flow/checks/check_place.log; then \
	    echo "check-place: FAIL"; exit 1; \
	fi; \
	echo "check-place: PASS"

# Rebuild the block to GDS, then sign it off with its own checks
# Give the thread counts of the release recipe (doc/release.rst), since the flow's stages repeat
# exactly only at the counts that made them.
signoff: final synth-mended
	THREADS=$(THREADS) scripts/signoff_all.sh

# The README's picture, from the latest placed or routed database
PICTURE_DB ?= $(RESULTS)/3_6_place_repair_timing.odb
PICTURE_OUT ?= doc/layout.png
PICTURE_LEFS = $(subst $(SPACE),$(COMMA),$(strip $(FLOW_PLATFORM)/lef/asap7_tech_m7.lef \
	$(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef))
SPACE := $(empty) $(empty)
COMMA := ,

picture:
	@mkdir -p build/picture
	echo "read_db $(PICTURE_DB); write_def build/picture/layout.def" > build/picture/write_def.tcl
	openroad -no_splash -exit build/picture/write_def.tcl > build/picture/write_def.log
	klayout -zz -r scripts/layout_picture.py -rd source=build/picture/layout.def -rd lefs=$(PICTURE_LEFS) \
	    -rd out=$(PICTURE_OUT) -rd width=640 -rd height=540
