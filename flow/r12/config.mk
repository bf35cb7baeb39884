# Borax-TSE release 1.2 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export FLOW_VARIANT = r12

# RTL, copied and patched by make r12-rtl
export VERILOG_FILES = $(addprefix $(BORAX_BUILD)/r12/,$(BORAX_RTL_FILES))

# Synthesis
# ORFS's script runs with the register clock gates inserted ahead of flop mapping.
export SYNTH_SCRIPT = $(BORAX_ROOT)/flow/r12/synth.tcl

# Floorplan, written by flow/r12/floorplan.py with release 1.0's outline, macros and keep-out
# Release 1.0's figures would otherwise stand in for a missing file.
BORAX_FLOORPLAN = $(BORAX_BUILD)/r12/floorplan
DIE_AREA :=
CORE_AREA :=
-include $(BORAX_FLOORPLAN)/floorplan.mk

# Place the pins in the floorplan where release 1.0 has them.
# The place stage then skips the pin placer, which would move them and crashes on fixed pins.
export FOOTPRINT_TCL = $(BORAX_FLOORPLAN)/pins.tcl
export PRE_IO_PLACEMENT_TCL =

# Placement
# Stitch the chains, then add the spare cells
export POST_GLOBAL_PLACE_TCL = $(BORAX_ROOT)/flow/r12/place.tcl

# Clock tree
# The tree builder adds no dummy loads (107 cells and 0.251 mW in run 19): the gate and port
# balance steps set the arrivals that sign-off checks.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 35 -sink_clustering_size 18 \
	-repair_clock_nets -balance_levels -dont_use_dummy_load
export POST_CTS_TCL = $(BORAX_ROOT)/flow/r12/post_cts.tcl

# Cells kept out from the routing stages on
# Release 1.0 keeps out every *xp* cell, which also keeps out the kit's hold cells HB1xp67 to
# HB4xp67. Release 1.2 lists the other *xp* cells by name and admits the four hold cells, which
# flow/r12/post_cts.tcl frees for the repair after the tree. No limit, uncertainty or derate
# changes. Synthesis and placement keep the whole pattern.
BORAX_R12_XP_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
	AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 \
	AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 \
	NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 \
	O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 \
	OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 \
	OAI33xp33 XNOR2xp5 XOR2xp5
ifeq ($(BORAX_STAGE),route)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(BORAX_R12_XP_CELLS)) SDFL* DFFHQx4*
endif
