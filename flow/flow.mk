# Borax-TSE physical design targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
# The own checks read it from the environment too
export FLOW_HOME
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 8
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_PLATFORM = $(FLOW_ROOT)/build/platform/asap7_m7
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/borax_tse/base
FLOW_KIT = $(FLOW_HOME)/platforms/asap7

# The ORFS steps of a stage must run in order, so the flow's make runs serially.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(STAGE_THREADS)

# Stage inputs, relative to the checkout so that every checkout hashes alike
FLOW_RTL := $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)
FLOW_PLATFORM_INPUTS = flow/platform/make_platform.py flow/platform/check_platform.py \
	$(FLOW_KIT)/config.mk $(FLOW_KIT)/setRC.tcl $(FLOW_KIT)/fastroute.tcl $(FLOW_KIT)/openRoad/make_tracks.tcl \
	$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_KIT)/KLayout/asap7.lyt $(FLOW_KIT)/KLayout/asap7.lyp
FLOW_SYNTH_INPUTS = design.json $(FLOW_RTL) eco/refused_beat.patch flow/config.mk flow/constraints/func.sdc
FLOW_FLOORPLAN_INPUTS = flow/floorplan.py flow/pdn.tcl flow/config.mk flow/constraints/func.sdc \
	flow/scan/scan_swap.tcl flow/scan/scan_common.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/scan/scan_stitch.tcl flow/scan/scan_common.tcl
FLOW_PLACE_TIMING_INPUTS = flow/config.mk flow/hooks/report_place.tcl
FLOW_CTS_INPUTS = flow/config.mk flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/macro_clock.tcl flow/hooks/gate_balance.tcl \
	flow/hooks/clock_repeat.tcl flow/hooks/port_balance.tcl flow/hooks/port_registers.tcl \
	flow/scan/scan_reorder.tcl flow/scan/scan_common.tcl
FLOW_GRT_INPUTS = flow/config.mk
FLOW_ROUTE_INPUTS = flow/config.mk
FLOW_ECO_INPUTS = flow/config.mk flow/eco/eco.tcl flow/eco/eco_common.tcl flow/eco/eco_route.tcl flow/eco/eco_extract.tcl \
	flow/eco/eco_ports.tcl flow/eco/port_trim.tcl flow/eco/eco_shift_hold.tcl flow/eco/eco_slew.tcl flow/eco/eco_mend.tcl flow/eco/eco_mend_session.tcl \
	handoff/eco1/borax_tse.lef flow/constraints/shift.sdc \
	flow/hooks/port_registers.tcl build/flow/stamps/eco_settings.txt
FLOW_FINAL_INPUTS = flow/config.mk

# Stage commands
FLOW_PLATFORM_COMMAND = $(FLOW_PYTHON) flow/platform/make_platform.py --source $(FLOW_KIT) --output $(FLOW_PLATFORM) \
	&& $(FLOW_PYTHON) flow/platform/check_platform.py $(FLOW_PLATFORM)
# The synthesis reads rtl/ without the refused-beat mend, which the eco stage makes in gates
FLOW_RTL_BASE = $(FLOW_BUILD)/rtl_base
FLOW_SYNTH_COMMAND = rm -rf $(FLOW_RTL_BASE) && mkdir -p $(FLOW_RTL_BASE)/rtl && cp $(FLOW_RTL) $(FLOW_RTL_BASE)/rtl/ \
	&& patch --quiet --no-backup-if-mismatch -R -p1 -d $(FLOW_RTL_BASE) < eco/refused_beat.patch \
	&& $(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
FLOW_FLOORPLAN_COMMAND = openroad -python -no_init -exit flow/floorplan.py --odb $(FLOW_RESULTS)/1_synth.odb --output $(FLOW_BUILD)/floorplan \
	&& $(FLOW_ORFS) do-floorplan
FLOW_PLACE_COMMAND = $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_PLACE_TIMING_COMMAND = $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
FLOW_CTS_COMMAND = $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
FLOW_GRT_COMMAND = $(FLOW_ORFS) BORAX_STAGE=route do-5_1_grt
FLOW_ROUTE_COMMAND = $(FLOW_ORFS) BORAX_STAGE=route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	&& cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb \
	&& cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_base.sdc
FLOW_ECO_COMMAND = $(FLOW_ORFS) BORAX_STAGE=route RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco.tcl
FLOW_FINAL_COMMAND = $(FLOW_ORFS) do-finish do-gds

# Placement, the tree, routing and repair give other results at another thread count, so a stage
# runs only with the count given on the command line or in the environment, and records it.
# The stages up to the tree take PLACE_THREADS, so that one command rebuilds the block at the
# counts that made it (doc/release.rst).
FLOW_THREADS_PINNED = $(filter command line environment,$(origin FLOW_THREADS) $(origin THREADS))
PLACE_THREADS ?= $(FLOW_THREADS)
STAGE_THREADS = $(FLOW_THREADS)
platform synth floorplan place place-timing cts: STAGE_THREADS = $(PLACE_THREADS)

# Run a stage when the content of its inputs or of the stage before it has changed
# $(1) stage, $(2) stage before it or nothing, $(3) inputs, $(4) command
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@cd $(FLOW_ROOT) && list=$$(sha256sum $(3)) || { echo "flow: $(1) inputs missing"; exit 1; }; \
	before=$$(cat $(if $(2),$(FLOW_STAMPS)/$(2).sha256,/dev/null)) || exit 1; \
	digest=$$(printf '%s\n%s\n' "$$list" "$$before" | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_STAMPS)/$(1).sha256 ] && [ "$$(cat $(FLOW_STAMPS)/$(1).sha256)" = "$$digest" ]; then \
	    echo "flow: $(1) is up to date, threads $$(cat $(FLOW_STAMPS)/$(1).threads 2>/dev/null || echo unrecorded)"; \
	elif [ -z "$(FLOW_THREADS_PINNED)" ]; then \
	    echo "flow: $(1) must run, and refuses the default thread count: give FLOW_THREADS on the command line"; \
	    exit 1; \
	else \
	    echo "flow: running $(1) at $(STAGE_THREADS) threads"; \
	    rm -f $(FLOW_STAMPS)/$(1).sha256 $(FLOW_STAMPS)/$(1).threads; \
	    $(4) && echo "$$digest" > $(FLOW_STAMPS)/$(1).sha256 && echo $(STAGE_THREADS) > $(FLOW_STAMPS)/$(1).threads; \
	fi
endef

.PHONY: platform synth floorplan place place-timing cts grt route eco final synth-mended platform-refuses-stock check-floorplan

platform:
	$(call flow_stage,platform,,$(FLOW_PLATFORM_INPUTS),$(FLOW_PLATFORM_COMMAND))

synth: platform
	$(call flow_stage,synth,platform,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_COMMAND))

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_FLOORPLAN_COMMAND))

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),$(FLOW_PLACE_COMMAND))

# Placed timing after repair, reported by flow/hooks/report_place.tcl
place-timing: place
	$(call flow_stage,place-timing,place,$(FLOW_PLACE_TIMING_INPUTS),$(FLOW_PLACE_TIMING_COMMAND))

cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),$(FLOW_CTS_COMMAND))

# Global routing with its repair, saved apart so that detailed routing can start again from it
grt: cts
	$(call flow_stage,grt,cts,$(FLOW_GRT_INPUTS),$(FLOW_GRT_COMMAND))

route: grt
	$(call flow_stage,route,grt,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_COMMAND))

# Timing ECO on the routed block, from 5_route_base.odb back into 5_route.odb
# Settings given on the command line change the result without touching a file, so they are
# written to a file that the stage hashes. Empty ones come from flow/config.mk or the script.
FLOW_ECO_VARIABLES = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CELL_PADDING ECO_MAX_DISPLACEMENT \
	ECO_ACCEPT_MISS ECO_FREE_SCAN_ENABLE_PINS ECO_INPUT ECO_OUTPUT \
	ECO_SWAP_HOLD_ROOM ECO_SLVT_LIMIT ECO_PORT_TRIM ECO_PORT_TARGET ECO_SHIFT_STEPS ECO_SHIFT_GUARD \
	ECO_ROUTE_SCOPE
eco: route
	@mkdir -p $(FLOW_STAMPS)
	@printf '%s\n' threads=$(FLOW_THREADS) $(foreach name,$(FLOW_ECO_VARIABLES),$(name)=$($(name))) \
	    > $(FLOW_STAMPS)/eco_settings.txt
	$(call flow_stage,eco,route,$(FLOW_ECO_INPUTS),$(FLOW_ECO_COMMAND))

final: eco
	$(call flow_stage,final,eco,$(FLOW_FINAL_INPUTS),$(FLOW_FINAL_COMMAND))

# Synthesis of rtl/ with the refused-beat mend, the reference of the sign-off's equiv check
# (flow variant mended). The layout makes the mend in gates in the eco stage.
FLOW_MENDED_RESULTS = $(FLOW_BUILD)/results/asap7/borax_tse/mended
FLOW_MENDED_INPUTS = design.json $(FLOW_RTL) flow/config.mk flow/constraints/func.sdc
FLOW_MENDED_COMMAND = $(FLOW_ORFS) FLOW_VARIANT=mended VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(FLOW_RTL))" \
	do-yosys-canonicalize do-yosys
synth-mended: STAGE_THREADS = $(PLACE_THREADS)

synth-mended: platform
	$(call flow_stage,synth-mended,platform,$(FLOW_MENDED_INPUTS),$(FLOW_MENDED_COMMAND))

# The platform check must refuse the installed kit, which still has M8 and M9
platform-refuses-stock:
	@mkdir -p $(FLOW_BUILD)
	@if $(FLOW_PYTHON) $(FLOW_ROOT)/flow/platform/check_platform.py $(FLOW_KIT) > $(FLOW_BUILD)/platform_refuses_stock.log; then \
	    echo "platform-refuses-stock: FAIL, the check passed the stock platform"; exit 1; \
	else \
	    tail -1 $(FLOW_BUILD)/platform_refuses_stock.log; \
	    echo "platform-refuses-stock: PASS, the check refused the stock platform"; \
	fi

# Floorplan targets on the placed design
check-floorplan: place
	openroad -python -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(FLOW_ROOT)/flow/config.mk

# Port registers' clock arrivals and the largest clock pin slews in the flow's estimate
CLOCK_ARRIVALS_DB ?= 4_cts.odb
.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(FLOW_BUILD)/checks
	CLOCK_ARRIVALS_DB=$(CLOCK_ARRIVALS_DB) $(FLOW_ORFS) RUN_LOG_NAME_STEM=clock_arrivals \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks/clock_arrivals.tcl > $(FLOW_BUILD)/checks/clock_arrivals.log 2>&1; \
	status=$$?; grep -E "^(clock_arrivals|  )" $(FLOW_BUILD)/checks/clock_arrivals.log; exit $$status
