# ==============================================================================
# config.mk  Slice partition synthesis settings for the ORFS flow
# ==============================================================================

SLICE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = rqs_slice
export DESIGN_NICKNAME = rqs_slice

SLICE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_ROOT)/designs/rqs_slice.json)
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/,$(SLICE_FILES))
export SDC_FILE      = $(SLICE_ROOT)/constraints/rqs_slice_func.sdc

# Synthesis maps for the core clock; the port budgets matter only from the
# floorplan on, so the constraints are no synthesis input
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_SCRIPT            = $(SLICE_ROOT)/flow/common/synth.tcl
export SYNTH_CANONICALIZE_TCL  = $(SLICE_ROOT)/flow/rqs_slice/canonicalize.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M7 and above belong to the top; every third M6 track is reserved for it
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# Flops without a scan twin (DFFHQx4) are barred on make's command line,
# because the platform sets DONT_USE_CELLS after this file is read.
