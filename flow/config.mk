# Borax-TSE flow settings

BORAX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BORAX_BUILD := $(BORAX_ROOT)/build

# Design
export DESIGN_NAME = borax_tse
export DESIGN_NICKNAME = borax_tse
export PLATFORM = asap7
export PLATFORM_DIR = $(BORAX_BUILD)/platform/asap7_m7
export NUM_CORES ?= 8

# RTL, listed once in the design description
# The layout's synthesis reads a copy of rtl/ without the refused-beat mend (eco/refused_beat.patch
# taken out by flow/flow.mk), since the eco stage makes that mend in gates on the routed block
# (flow/eco/eco_mend.tcl), and the sign-off's rtl check proves the final netlist against rtl/.
BORAX_RTL_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BORAX_ROOT)/design.json)
BORAX_RTL_BASE = $(BORAX_BUILD)/flow/rtl_base
export VERILOG_FILES = $(addprefix $(BORAX_RTL_BASE)/,$(BORAX_RTL_FILES))
export SDC_FILE = $(BORAX_ROOT)/flow/constraints/func.sdc
export BORAX_SDC = $(SDC_FILE)

# Macros
BORAX_MACROS = fakeram7_64x256 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(BORAX_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BORAX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# The first flavour gives the flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep DFFHQx4 out so that every flop maps to DFFHQN, which has a scan twin.
# The platform assigns this list after the design settings, so it is overridden here.
# Scan flops and clock gates are kept out of synthesis and placement. From the repair after the
# tree on, which frees them in flow/hooks/post_cts.tcl, repair may size the SDFH flops and the
# clock gates. Before the scan enable's buffer tree exists, sizing a scan flop made the placer
# estimate the whole 12,700-pin scan enable net again, and global placement stalled.
# SDFL stays out because the scan scripts expect SDFH.
ifeq ($(BORAX_STAGE),route)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*
else
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
endif

# Synthesis
# Adders and logic are mapped by the ABC pass alone, without the stock adder map, for speed at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan, written by flow/floorplan.py
BORAX_FLOORPLAN = $(BORAX_BUILD)/flow/floorplan
-include $(BORAX_FLOORPLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(BORAX_FLOORPLAN)/macros.tcl
export PRE_TAPCELL_TCL = $(BORAX_FLOORPLAN)/keepout.tcl
# Swap flops for their scan twins before placement sizes them
export POST_FLOORPLAN_TCL = $(BORAX_ROOT)/flow/scan/scan_swap.tcl
export PDN_TCL = $(BORAX_ROOT)/flow/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(BORAX_FLOORPLAN)/pins.tcl
# Stitch the chains by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(BORAX_ROOT)/flow/scan/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# The routability mode stalled near a congestion of 1.4 and the placement then diverged after the
# second timing-driven pass, so the placer runs without it.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BORAX_ROOT)/flow/hooks/report_place.tcl

# Clock tree
# Port budgets count from the built tree, so timing repair runs in the hook after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
# Balance the levels behind the ten clock gates against the free tree.
# Leaf clusters stay within 35 um and 18 sinks: in run 09 a leaf of five flops spread over the
# code buffer, an engine and the adder tree gave a clock pin 67.6 ps of slew at TT.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 35 -sink_clustering_size 18 \
	-repair_clock_nets -balance_levels
export PRE_CTS_TCL = $(BORAX_ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL = $(BORAX_ROOT)/flow/hooks/post_cts.tcl

# Repair margins after the tree and after global routing, in ps and percent
# They cover the gap between the flow's estimates and extraction, as derived in the specification's
# timing budget. The ECO on the extracted block repairs with smaller ones.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
