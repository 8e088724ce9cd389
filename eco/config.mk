# Aucilla-TST release 1.1 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Synthesize the patched copy of the RTL
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/eco/,$(filter-out sim/%,$(shell cat $(PROJECT_ROOT)/rtl/READY)))
