# ==============================================================================
# config.mk    Koto-WCB synthesis settings for OpenROAD-flow-scripts
# ==============================================================================

WCB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = wcb
export DESIGN_NICKNAME     = wcb
export PLATFORM            = asap7

export VERILOG_FILES       = $(addprefix $(WCB_ROOT)/,$(shell python3 -c \
                               'import json; print(" ".join(json.load(open("$(WCB_ROOT)/design.json"))["files"]))'))
export SDC_FILE            = $(WCB_ROOT)/constraints/wcb_func.sdc

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_CANONICALIZE_TCL = $(WCB_ROOT)/flow/synth_keep.tcl
