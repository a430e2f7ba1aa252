export DESIGN_NAME = wfvbc
export DESIGN_NICKNAME = wfvbc
export PLATFORM = asap7

# SOURCES
# wfvbc_bank is a black box read from its Liberty, so its own units stay out. The package and the
# clock gate serve both levels.
SHARED_FILES = rtl/wfvbc_pkg.sv rtl/wfvbc_clock_gate.sv
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json, sys; bank = json.load(open("designs/wfvbc_bank.json"))["files"]; print(" ".join(f for f in json.load(open("designs/wfvbc.json"))["files"] if f not in bank or f in sys.argv[1:]))' $(SHARED_FILES))
export SDC_FILE = constraints/wfvbc.func.sdc
export FLOW_DIR = flow

# PARTITION VIEWS
export BANK_VIEWS ?= build/wfvbc/bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/wfvbc_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/wfvbc_bank_ss.lib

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
