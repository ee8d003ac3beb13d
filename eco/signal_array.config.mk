# ORFS synthesis of the array with ECO 1 (vector count), from the patched copy of the RTL
include $(dir $(DESIGN_CONFIG))/../flow/signal_array/config.mk

# The released settings, read from the project's root and not from eco/
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NICKNAME = signal_array_eco1
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/eco1/,$(shell grep -v '^\s*$$' $(PROJECT_ROOT)/build/eco1/rtl/signal_array.f))
