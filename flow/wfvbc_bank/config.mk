export DESIGN_NAME = wfvbc_bank
export DESIGN_NICKNAME = wfvbc_bank
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/wfvbc_bank.json"))["files"]))')
export SDC_FILE = constraints/wfvbc_bank.func.sdc
export FLOW_DIR = flow

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/common/synth_canonicalize.tcl

# ROUTING
# The bank routes on M1 to M6. The top reaches its M6 supply pins from above.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
