# ==========================================================================
# config.mk
# ORFS synthesis settings for the 1.125 GHz grade
# ==========================================================================

# Release 1.0's settings, with release 1.1's patched sources copied into
# the grade's build folder, the grade's 888 ps constraints and a work
# folder of its own. ABC maps against the period of SDC_FILE.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/build/g1125/src/rtl/,$(sort $(RTL_NAMES)))
export SDC_FILE      = $(PROJECT_ROOT)/build/g1125/constraints/procyon_tile_func.sdc
export WORK_HOME     = $(PROJECT_ROOT)/build/g1125/orfs
