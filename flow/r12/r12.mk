# Borax-TSE release 1.2: release 1.1's function from the start of the flow
#
# r12-rtl    a copy of rtl/ with eco/load_hold.patch and eco/tready_copy.patch applied, in build/r12/rtl
# r12-synth  synthesis of the patched copy with register clock gates (flow variant r12)
# r12-floorplan  release 1.0's outline, pins, keep-out, macros and grid, with the scan swap
# r12-place  global placement, the scan stitch and the spare cells
# r12-resize placement repair and detailed placement
# r12-cts    the tree and its repair (flow/r12/post_cts.tcl)
# r12-grt    global routing with its repair
# r12-route  detailed routing, saved as 5_route_base.odb for the ECO
# r12-eco    the timing ECO of release 1.0 on the routed block (flow/r12/eco.tcl)
# r12-final  the final report and the GDS
# Each stage runs when the content of its inputs or of the stage before it has changed.

R12_ORFS = $(FLOW_ORFS) FLOW_VARIANT=r12 DESIGN_CONFIG=$(FLOW_ROOT)/flow/r12/config.mk
R12_RTL_INPUTS = $(FLOW_RTL) eco/load_hold.patch eco/tready_copy.patch
R12_RTL_COMMAND = rm -rf build/r12/rtl && mkdir -p build/r12 && cp -r rtl build/r12/rtl \
	&& patch --quiet --no-backup-if-mismatch -d build/r12 -p0 < eco/load_hold.patch \
	&& patch --quiet --no-backup-if-mismatch -d build/r12 -p0 < eco/tready_copy.patch
R12_SYNTH_INPUTS = eco/design_r12.json flow/config.mk flow/r12/config.mk flow/r12/synth.tcl flow/r12/clock_gates.tcl \
	flow/r12/complement.tcl flow/r12/complement_proof.tcl flow/r12/complement_select.py flow/r12/complement_map.v \
	flow/constraints/func.sdc
R12_SYNTH_COMMAND = $(R12_ORFS) do-yosys-canonicalize do-yosys do-1_synth
R12_RESULTS = $(FLOW_BUILD)/results/asap7/borax_tse/r12
R12_FLOORPLAN_INPUTS = flow/r12/floorplan.py flow/floorplan.py handoff/borax_tse.lef flow/pdn.tcl \
	flow/config.mk flow/r12/config.mk flow/constraints/func.sdc flow/scan/scan_swap.tcl flow/scan/scan_common.tcl
R12_FLOORPLAN_COMMAND = openroad -python -no_init -exit flow/r12/floorplan.py --odb $(R12_RESULTS)/1_synth.odb \
	--output build/r12/floorplan --abstract handoff/borax_tse.lef \
	&& $(R12_ORFS) do-floorplan
R12_PLACE_INPUTS = flow/config.mk flow/r12/config.mk flow/r12/place.tcl flow/r12/spares.tcl \
	flow/scan/scan_stitch.tcl flow/scan/scan_common.tcl
# The pins are placed in the floorplan, so the pin placement step only passes the database on.
R12_PLACE_COMMAND = $(R12_ORFS) do-3_1_place_gp_skip_io \
	&& cp $(R12_RESULTS)/3_1_place_gp_skip_io.odb $(R12_RESULTS)/3_2_place_iop.odb \
	&& $(R12_ORFS) do-3_3_place_gp

R12_RESIZE_INPUTS = flow/config.mk flow/r12/config.mk
R12_RESIZE_COMMAND = $(R12_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
R12_CTS_INPUTS = flow/config.mk flow/r12/config.mk flow/hooks/pre_cts.tcl flow/r12/post_cts.tcl \
	flow/r12/macro_clock.tcl flow/r12/gate_balance.tcl flow/hooks/clock_repeat.tcl flow/hooks/port_balance.tcl \
	flow/hooks/port_registers.tcl flow/r12/ingress_delay.tcl flow/scan/scan_reorder.tcl flow/scan/scan_common.tcl
R12_CTS_COMMAND = $(R12_ORFS) do-4_1_cts do-4_cts
R12_GRT_INPUTS = flow/config.mk flow/r12/config.mk
R12_GRT_COMMAND = $(R12_ORFS) BORAX_STAGE=route do-5_1_grt
R12_ROUTE_INPUTS = flow/config.mk flow/r12/config.mk
R12_ROUTE_COMMAND = $(R12_ORFS) BORAX_STAGE=route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	&& cp $(R12_RESULTS)/5_route.odb $(R12_RESULTS)/5_route_base.odb \
	&& cp $(R12_RESULTS)/5_route.sdc $(R12_RESULTS)/5_route_base.sdc
R12_ECO_INPUTS = $(filter-out build/flow/stamps/eco_settings.txt flow/eco/eco.tcl,$(FLOW_ECO_INPUTS)) flow/r12/eco.tcl flow/r12/eco_route.tcl flow/r12/config.mk \
	build/flow/stamps/r12_eco_settings.txt
R12_ECO_COMMAND = $(R12_ORFS) BORAX_STAGE=route RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/r12/eco.tcl
R12_FINAL_INPUTS = flow/config.mk flow/r12/config.mk
R12_FINAL_COMMAND = $(R12_ORFS) do-finish do-gds

# Synthesis, floorplan, placement and its repair run at R12_PLACE_THREADS (8 in the release run), the tree and
# the later stages at FLOW_THREADS, so that one command rebuilds release 1.2 at the counts that made it
R12_PLACE_THREADS ?= $(FLOW_THREADS)
r12-synth r12-floorplan r12-place r12-resize: STAGE_THREADS = $(R12_PLACE_THREADS)

.PHONY: r12-rtl r12-synth r12-floorplan r12-place r12-resize r12-cts r12-grt r12-route r12-eco r12-final r12-function

r12-rtl:
	$(call flow_stage,r12-rtl,,$(R12_RTL_INPUTS),$(R12_RTL_COMMAND))

r12-synth: r12-rtl platform
	$(call flow_stage,r12-synth,r12-rtl,$(R12_SYNTH_INPUTS),$(R12_SYNTH_COMMAND))

r12-floorplan: r12-synth
	$(call flow_stage,r12-floorplan,r12-synth,$(R12_FLOORPLAN_INPUTS),$(R12_FLOORPLAN_COMMAND))

r12-place: r12-floorplan
	$(call flow_stage,r12-place,r12-floorplan,$(R12_PLACE_INPUTS),$(R12_PLACE_COMMAND))

r12-resize: r12-place
	$(call flow_stage,r12-resize,r12-place,$(R12_RESIZE_INPUTS),$(R12_RESIZE_COMMAND))

r12-cts: r12-resize
	$(call flow_stage,r12-cts,r12-resize,$(R12_CTS_INPUTS),$(R12_CTS_COMMAND))

r12-grt: r12-cts
	$(call flow_stage,r12-grt,r12-cts,$(R12_GRT_INPUTS),$(R12_GRT_COMMAND))

r12-route: r12-grt
	$(call flow_stage,r12-route,r12-grt,$(R12_ROUTE_INPUTS),$(R12_ROUTE_COMMAND))

# The ECO's settings from the command line are hashed as release 1.0's are
r12-eco: r12-route
	@mkdir -p $(FLOW_STAMPS)
	@printf '%s\n' threads=$(FLOW_THREADS) $(foreach name,$(FLOW_ECO_VARIABLES),$(name)=$($(name))) \
	    > $(FLOW_STAMPS)/r12_eco_settings.txt
	$(call flow_stage,r12-eco,r12-route,$(R12_ECO_INPUTS),$(R12_ECO_COMMAND))

r12-final: r12-eco
	$(call flow_stage,r12-final,r12-eco,$(R12_FINAL_INPUTS),$(R12_FINAL_COMMAND))

# Function of the patched RTL: the locked testbench, coverage and mutants
r12-function: r12-rtl
	signoff run signoff/borax_tse_r12.toml --only design,bench,coverage,mutants --out build/signoff/r12_function -j 4

# Placed release 1.2: constraints, endpoints, macros and supplies, its early sign-off check, the
# floorplan targets and the scan chains, as CI runs them for release 1.0
.PHONY: r12-check-place r12-early r12-check-floorplan r12-check-chains

r12-check-place: r12-place
	@mkdir -p build/flow/checks
	$(R12_ORFS) RUN_LOG_NAME_STEM=check_place run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks/check_place.tcl \
	    > build/flow/checks/r12_check_place.log 2>&1; \
	status=$$?; \
	grep -E "MISS|check_place:|' not found|no valid objects|unconstrained|missing set_|Warning: There" build/flow/checks/r12_check_place.log | head -40; \
	if [ $$status -ne 0 ] || grep -qE "(port|pin|net|instance|clock|cell) '[^']*' not found|no valid objects|unconstrained endpoint|missing set_" build/flow/checks/r12_check_place.log; then \
	    echo "r12-check-place: FAIL"; exit 1; \
	fi; \
	echo "r12-check-place: PASS"

r12-early: r12-place
	signoff run signoff/borax_tse_r12.toml --early $(R12_RESULTS)/3_3_place_gp.odb --out build/signoff/r12_early -j 4

r12-check-floorplan: r12-place
	openroad -python -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.py --odb $(R12_RESULTS)/3_3_place_gp.odb \
	    --config $(FLOW_ROOT)/flow/config.mk

r12-check-chains: r12-place
	$(OPENROAD_PYTHON) scripts/check_layout.py chains --odb $(R12_RESULTS)/3_3_place_gp.odb \
	    --chains $(FLOW_BUILD)/reports/asap7/borax_tse/r12/scan_chains.txt
