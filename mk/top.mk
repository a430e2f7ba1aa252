# TOP LEVEL
# The top runs the stages of flow.mk with LEVEL=wfvbc. It is synthesized with
# wfvbc_bank as a black box read from the bank's Liberty, and placed with the
# bank's abstract, so its synthesis waits for the bank views.

TOP := wfvbc

.PHONY: top top-views top-early top-congestion

top:
	$(MAKE) LEVEL=$(TOP) place cells-picture spine-density

top-views:
	$(MAKE) LEVEL=wfvbc_bank views

top-early:
	$(MAKE) LEVEL=$(TOP) early

top-congestion:
	$(MAKE) LEVEL=$(TOP) congestion

ifeq ($(LEVEL),$(TOP))

# BANK VIEWS
# The top reads the routed bank's hand-off views. CI synthesizes the top
# against views of the placed bank (BANK_VIEWS=build/wfvbc_bank/views_placed),
# since only the ports matter there.
BANK_BUILD := build/wfvbc_bank
BANK_VIEWS ?= $(BANK_BUILD)/views
export BANK_VIEWS
BANK_VIEW_FILES := $(foreach corner,ss tt ff,$(BANK_VIEWS)/wfvbc_bank_$(corner).lib) $(BANK_VIEWS)/wfvbc_bank.lef

.PHONY: bank-views cells-picture congestion
bank-views: $(BANK_VIEW_FILES)

$(BANK_VIEW_FILES):
	@echo "$@ is missing: the bank's views are built with 'make LEVEL=wfvbc_bank views'"
	@exit 1

# The top's synthesis waits on the content of the bank's views, not their
# dates, as every stage does on its inputs: a bank built again to the same
# views leaves the top as built.
$(STAMPS)/bank_views.sha: $(BANK_VIEW_FILES) FORCE
	$(call content_stamp,$(BANK_VIEW_FILES),)

$(BUILD)/1_synth.odb: $(STAMPS)/bank_views.sha

# HOLD REPAIR
# The top's input ports are timed from the flops' mean clock arrival, early
# derated, and about 900 of them need 70 to 115 ps of hold delay. They need
# more hold buffers than the tool allows by default, and the HB delay cells.
# At the bank's 10 ps margin they still took 10.1% of the cell area. At 3 ps
# (top_002) sign-off found 3 endpoints 6.6 ps short at FF, and at 5 ps
# (top_003) 3 scan endpoints 1.5 ps short at SS, where hold read 6.5 ps
# worse on extracted wires than at global route, so the top now repairs to
# 8 ps.
#
# In top_003 hold repair put a 117 ps delay cell on resp_ready, ahead of
# its whole fan-out, with 37 ps of setup left on placement parasitics; on
# extracted wires the path missed setup by 7.2 ps, 44 ps worse. Hold buffers
# must now leave 60 ps of setup: in a trial on top_003's tree the delay cell
# then went behind the response merge, and the path kept 102 ps (40 ps left
# it 26). Setup repair at global route aims for 15 ps. In the same trials
# the 8 ps hold margin took the hold cells from 6.8% to 8.3% of the cell
# area after the tree; the setup margin changed them by 3 cells.
export HOLD_BUFFER_PERCENT := 40
export HOLD_DELAY_CELLS := 1
export HOLD_MARGIN := 8
export HOLD_SETUP_MARGIN := 60
export GRT_SETUP_MARGIN := 15
# Slews on extracted wires read well above the estimates on nets with many
# loads. In sdc_trial_001, 66 pins were over 0.32 ns: 64 on one BUFx10 that
# drove 109 loads (159 ps at its far loads on placement estimates, none over
# at global route, 370 ps extracted), and 2 on a FIFO select of 27 loads,
# 2.7 ps over. The global-route stage repairs slew with a 20% margin. Its
# fan-out limit (GRT_MAX_FANOUT) split 18 nets in slew_trial_001 with BUFx2
# buffers that it sized before their wires were routed (132 pins over, up
# to 448 ps), so the top now limits fan-out at placement
# (flow/wfvbc/place_buffers.tcl) and not here.
export GRT_SLEW_MARGIN := 20
export GRT_MAX_FANOUT := 0
HOLD_SETTINGS := HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS) HOLD_MARGIN=$(HOLD_MARGIN) \
  HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN)
STAGE_SETTINGS_cts_repair := $(HOLD_SETTINGS)
STAGE_SETTINGS_global_route := $(HOLD_SETTINGS) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN) \
  GRT_MAX_FANOUT=$(GRT_MAX_FANOUT)

# CLOCK TREE INPUT
# The top's tree lands the banks' flops with its own, so it reads the routed
# bank's insertion from the bank's final clock report.
export BANK_CLOCK_REPORT := $(BANK_BUILD)/reports/6_final_clock.rpt
STAGE_INPUTS_cts := $(BANK_CLOCK_REPORT) flow/common/clock_steps.tcl
# The ECO stage trims the top's clock on extracted wires against the same
# report (flow/wfvbc/eco_clock.tcl).
STAGE_INPUTS_eco += $(BANK_CLOCK_REPORT) flow/common/clock_steps.tcl flow/wfvbc/eco_clock.tcl

# PICTURE
cells-picture: $(BUILD)/3_place_cells.png

$(BUILD)/3_place_cells.png: $(BUILD)/3_place.odb flow/wfvbc/picture.tcl
	$(call logged,3_place_cells_picture,INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) flow/wfvbc/picture.tcl)

# SPINE DENSITY
# The cell area in each 10 um square of the spine, of the placed top or of
# any later database.
DENSITY_DB ?= $(BUILD)/3_place.odb
.PHONY: spine-density
spine-density: $(DENSITY_DB)
	$(call logged,spine_density,INPUT_DB=$(DENSITY_DB) $(STAGE_ENV) $(RUN_OPENROAD) flow/wfvbc/density.tcl)

# CONGESTION
# A global route of the placed top, for its overflow. Nothing is written back.
congestion: $(BUILD)/3_place.odb
	$(call logged,3_congestion,INPUT_DB=$< $(STAGE_ENV) $(RUN_OPENROAD) flow/wfvbc/congestion.tcl)

# SCAN SHIFT WITH THE BANKS
# The top's netlist is linked with the bank's, so that chains 0 to 23 are
# shifted through the banks too. Either netlist can be pointed at an earlier
# stage, written from its database, with the same chain files.
SCAN_TOP_NETLIST ?= $(BUILD)/6_final.v
SCAN_BANK_NETLIST ?= $(BANK_BUILD)/6_final.v
SCAN_TOP_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_BANK_CHAINS ?= $(BANK_BUILD)/reports/scan_chains.txt
SCAN_SHIFT_WORK ?= $(BUILD)/scan_shift

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_NETLIST)
	tests/scan/run_scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(ORFS_VARS) $(SCAN_SHIFT_WORK) \
	  $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS)

endif
