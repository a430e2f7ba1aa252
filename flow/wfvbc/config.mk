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
export BANK_VIEWS ?= build/wfvbc_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/wfvbc_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/wfvbc_bank_ss.lib
export ADDITIONAL_LIBS_TT = $(BANK_VIEWS)/wfvbc_bank_tt.lib
export ADDITIONAL_LIBS_FF = $(BANK_VIEWS)/wfvbc_bank_ff.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/wfvbc_bank.gds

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

# SCAN
# Chains 0 to 23 run through the banks. The top's own flops take chains 24 to
# 30 on clk and chain 31 on ring_clk.
export SCAN_CHAIN_CLOCKS = 24-30:clk 31:ring_clk

# ROUTING
# Signals on M2 to M7 with M1 for pin access, the clock on M4 to M7. M8 and
# M9 carry the grid, which joins the banks' M6 supply pins.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
