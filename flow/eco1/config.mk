# Borax-TSE ECO 1 flow settings: release 1.0's settings, with the patched copy of the RTL
# The copy is made by make eco1-rtl from rtl/ and eco/load_hold.patch.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export VERILOG_FILES = $(addprefix $(BORAX_BUILD)/eco1/,$(BORAX_RTL_FILES))
