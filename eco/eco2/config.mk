# ==========================================================================
# config.mk
# ORFS synthesis settings for the ECO 2 sources
# ==========================================================================

# Release 1.0's settings, read from its own file, with the patched sources
# of one line (ECO2_LINE: base or eco1) and a work folder of that line.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/eco2/src/$(ECO2_LINE)/rtl/,$(sort $(RTL_NAMES)))
export WORK_HOME     = $(PROJECT_ROOT)/build/eco2/synth/$(ECO2_LINE)/orfs
