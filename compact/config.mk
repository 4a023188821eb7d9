# ==========================================================================
# config.mk
# ORFS synthesis settings for the compact tile
# ==========================================================================

# Release 1.0's settings and constraints, with release 1.1's patched
# sources copied into the compact tile's build folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/compact/src/rtl/,$(sort $(RTL_NAMES)))
export WORK_HOME     = $(PROJECT_ROOT)/build/compact/orfs
