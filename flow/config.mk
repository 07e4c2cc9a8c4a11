PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export PLATFORM = asap7
export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
# the RTL carries assertions in SystemVerilog, which the slang frontend reads and drops
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map (FAx1, HAxp5) is slow at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# keep every module, so that unit cell counts and register names survive
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
