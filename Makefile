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

.PHONY: test ci model-test cases bench function engines xprop selftest early check-chains signoff views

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

# Own checks against their bad inputs
selftest: platform-refuses-stock
	$(OPENROAD_PYTHON) scripts/check_layout.py selftest --work build/check_layout
	$(PYTHON) scripts/scan_shift_sim.py --selftest --work build/scan_sim_selftest

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 4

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

# Rebuild to GDS, then run sign-off and the own checks
signoff: final
	THREADS=$(THREADS) scripts/signoff_all.sh

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of each mode
views: final
	@mkdir -p build/handoff
	for corner in slow fast; do \
	    $(FLOW_ORFS) CORNERS=$$corner BORAX_HANDOFF=$(CURDIR)/build/handoff BORAX_VIEW_CORNER=$$corner \
	        run RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl > build/handoff/views_$$corner.log 2>&1 || exit 1; \
	    tail -n 1 build/handoff/views_$$corner.log; \
	done
	cp flow/constraints/func.sdc flow/constraints/shift.sdc flow/platform/make_platform.py build/handoff/
	$(OPENROAD_PYTHON) scripts/check_layout.py tracks --odb $(RESULTS)/6_final.odb > build/handoff/track_use.txt
	ls -l build/handoff
