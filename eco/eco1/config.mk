# ==========================================================================
# config.mk
# ORFS synthesis settings for the ECO 1 sources
# ==========================================================================

# Release 1.0's settings, read from its own file, with the patched sources
# and a work folder of the ECO's own.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/eco1/src/rtl/,$(sort $(RTL_NAMES)))
export WORK_HOME     = $(PROJECT_ROOT)/build/eco1/orfs
